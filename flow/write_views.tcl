read_db $::env(ODB)
write_def $::env(DEF)
write_verilog $::env(VERILOG)
