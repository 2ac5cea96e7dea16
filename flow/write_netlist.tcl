# Stage database to Verilog

read_db $::env(LAYOUT_ODB)

# Leave out taps, which hold no logic
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(LAYOUT_VERILOG)
puts "Wrote $::env(LAYOUT_VERILOG)"
