read_db $::env(ODB)

# one wire of stream 2 between lanes 1 and 2, taken off the lane pin
set pin [[[ord::get_db_block] findInst u_lane2] findITerm {smp_in[5]}]
$pin disconnect
write_db $::env(DAMAGED)
