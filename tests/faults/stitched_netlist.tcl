read_db $::env(STITCH_DB)
write_verilog $::env(STITCH_V)
