# Stage database to Verilog

read_db $::env(LAYOUT_ODB)

# Leave out taps, decaps and fillers, which hold no logic
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L} $::env(LAYOUT_VERILOG)
puts "Wrote $::env(LAYOUT_VERILOG)"
