# Final netlists of the routed block

set_thread_count 4
read_db $::env(HANDOFF_ODB)

# Find the physical-only masters: fillers, decaps and taps
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    dict set physical [$master getName] 1
  }
}
puts "Handoff: physical-only masters [lsort [dict keys $physical]]"

# Write the netlist with every cell and the supplies, then the logic alone
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
puts "Handoff: wrote $::env(HANDOFF_PHYSICAL_NETLIST)"
write_verilog -remove_cells [dict keys $physical] $::env(HANDOFF_NETLIST)
puts "Handoff: wrote $::env(HANDOFF_NETLIST)"
