# Setup repair on the placed design

# Buffer the inputs that meet logic
# Sign-off wants a buffer or inverter between each port and the logic. The port
# buffering before placement leaves out hresetn and test_mode, and the setup
# repair before this step takes out a few voxel input buffers (run 022). The
# repair places each new buffer near its loads.
set block [ord::get_db_block]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] -buffer_name port_buffer
    incr buffered
  }
}
puts "Placement repair: $buffered inputs buffered"
if {$buffered > 0} {
  detailed_placement
}

# Keep the cells at the data ports
# The setup repair below may remove the buffer that repair_design put on a port's
# net (run 017: hresetn).
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "Placement repair: $kept port buffers and inverters kept"

# Repair setup on placement wires, then legalize again
# The stock flow repairs timing only after the clock tree. At placement the worst
# paths are enables of the channel registers that fan out to a few hundred muxes
# through thin buffer chains, which sizing and rebuffering mend.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
