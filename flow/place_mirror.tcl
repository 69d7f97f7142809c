# Placement mirroring

# Mirror cells to shorten their nets, in a session of their own
# optimize_mirroring takes nets of equal length in the order of their addresses. At the end of the detailed
# placement step that order followed the process's memory layout, which the environment shifts, and one
# build mirrored one cell of 49,000 the other way (R22). On a freshly read database the result repeated in
# 19 runs with environments of nine sizes.
read_db $::env(ZSU_ODB)
optimize_mirroring
check_placement -verbose
write_db $::env(ZSU_ODB)
