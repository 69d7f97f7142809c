# Hand-off abstract

read_db $::env(ZSU_ODB)

# Write the abstract with the supply pins
# Every layer that the block uses is blocked whole, so the top routes over it on TopMetal2 only.
set lef $::env(ZSU_OUT)/zsu.lef
write_abstract_lef -bloat_occupied_layers $lef
puts "handoff: wrote $lef"
