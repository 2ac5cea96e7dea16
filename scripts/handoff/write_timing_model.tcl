# Timing model at one corner

source [file dirname [info script]]/common.tcl
set corner $::env(HANDOFF_CORNER)
set_thread_count 4

# Load this corner's libraries alone
# With several corners in one session the fast model takes the slow
# clock-to-output, so every corner gets a session of its own.
read_corner_libraries $corner
read_db $::env(HANDOFF_ODB)

# Stop if a cell other than a filler or tap has no view at this corner
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    dict set masters [$master getName] 1
  }
}
foreach name [dict keys $masters] {
  if {[get_lib_cells -quiet */$name] eq ""} {
    error "no $corner Liberty for $name"
  }
}

# Read the extracted wires, the constraints, and the wires again
# The constraints' budgets follow the built tree. A load set after the SPEF
# is timed wrongly until the SPEF is read once more.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Apply the timer's own settings
# They make the timer read each arc as its Liberty table gives it, as sign-off
# does. The file is named by the make include of the layout tool.
source $::env(HANDOFF_TIMER_SETUP)

# Write the model
set name saltpan_vrc_[string tolower $corner]
write_timing_model -library_name $name -cell_name saltpan_vrc $::env(HANDOFF_LIBERTY)
puts "Handoff: wrote $::env(HANDOFF_LIBERTY) ($corner)"
