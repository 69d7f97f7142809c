# Layout picture

# Draw the database without the supply nets, so that cells, macros and pins show
puts "image: reading $::env(ZSU_ODB)"
read_db $::env(ZSU_ODB)
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(ZSU_PNG)
puts "image: wrote $::env(ZSU_PNG)"
