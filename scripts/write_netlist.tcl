read_db $::env(RSC_DB)
write_verilog $::env(RSC_VERILOG)
