# Saltpan-VRC sign-off configuration, with the PENDING ECO
include = "signoff/saltpan_vrc.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco/synth/saltpan_vrc.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Functional mode at 1.5 GHz with the AHB clock beside it
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Scan shift at 100 MHz, every flop on clk
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Slice and accumulator memories
[[macro]]
name = "fakeram_256x128"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous pin, asserted at once and released through the core reset synchronizer"

# Fabric reset
[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "asynchronous pin, asserted at once and released through the fabric reset synchronizer"

# AHB request into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_fabric.request"]
reason = "four-phase request level through a two-flop synchronizer"

# AHB acknowledge and core ready into the fabric
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_core.acknowledge", "u_ahb_regs.u_core.core_ready"]
reason = "acknowledge and ready levels through two-flop synchronizers"

# AHB request words
[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_fabric.request_address", "u_ahb_regs.u_fabric.request_write", "u_ahb_regs.u_fabric.request_data"]
reason = "held while the request is high and read only after the synchronized request"

# AHB response words
[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_core.response_data", "u_ahb_regs.u_core.response_error"]
reason = "held until the request falls and taken only after the synchronized acknowledge"

# ECO on the frozen design's routed database
[frozen]
start = "build/saltpan_vrc/final.def"
keep = ["placement", "pins", "pin_order", "outline"]
except = ["u_vox_ingress.first_s0$_DFF_P_"]
reason = "STATUS.PENDING now clears at the edge of a section's first beat, so the flag that marked the first beat one stage later has no load left and is removed"

# ECO targets
# The change removes one flop and adds no cell. Eleven nets are routed again:
# ten whose pins changed and the removed flop's output.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 12

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by placement after the floorplan"

# Coverage
[[coverage.exclude]]
module = "stage_control"
text = ["accum_read_address_next[b] = accum_early_next[b] ?"]
reason = "the early accumulator read exists only at LANES = 8, and the bench runs the delivered LANES = 4"

# Inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave answers IDLE and BUSY alike and NONSEQ and SEQ alike, so only htrans[1] matters; no register field lies above bit 26"
