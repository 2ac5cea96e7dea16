# Saltpan-VRC sign-off configuration, 1.6 GHz grade
# The same die as the 1.5 GHz grade, judged at a core period of 625 ps. The
# design description runs the bench, the gate simulation and the power workload
# at that period.
include = "signoff/saltpan_vrc_1g6.limits.toml"
design = "designs/saltpan_vrc_1g6.json"

[files]
synth = "build/synth/saltpan_vrc.v"
def = "build/saltpan_vrc/final.def"
gds = "build/saltpan_vrc/final.gds"

# Functional mode at 1.6 GHz with the AHB clock beside it
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "625" }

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

# Core reset into the fabric's ready synchronizer
[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage"]
modes = ["func"]
reason = "the core reset clears the ready level's two-flop synchronizer at once, and releases it while the ready level it samples is low"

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

# Power on the workload at TT, at 625 ps
# The slice keeps the power budget of the 1.5 GHz grade.
[[goal]]
figure = "power_mw"
max = 95.0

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
