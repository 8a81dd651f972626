# Fills the free space of the legally placed slice, as the flow does after routing
read_db $::env(EDIT_ODB)

filler_placement {FILLERxp5_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
write_db $::env(EDIT_RESULT)
