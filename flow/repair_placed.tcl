# Setup repair on the placed design

# Repair setup on placement wires, then legalize again
# The stock flow repairs timing only after the clock tree. At placement the worst
# paths are enables of the channel registers that fan out to a few hundred muxes
# through thin buffer chains, which sizing and rebuffering mend.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
