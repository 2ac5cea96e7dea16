# Saltpan-VRC

Saltpan-VRC is the volume resampling and ray-compositing slice of a medical
visualization accelerator. It takes four pre-classified voxels per cycle from
a multiresolution volume store, resamples them with a separable three-tap
convolution at one of four resolution levels, composites the samples front
to back into 4,096 ray accumulators, and streams the finished rays to the
warp unit. It is one flat block, `saltpan_vrc`, in ASAP7 at 1.5 GHz, with
twelve 256 x 128 SRAMs and about 84,000 placed cells.

![Routed layout](runs/images/004-routed.png)

The picture shows the routed design of run `004-tier-merge-and-routing`:
the slice memories in two tiers at the west, the accumulators below the
corner keep-out at the east, and the convolver lanes between them.

## Status

The design is not signed off. The last whole run of the `signoff` command
(run `005-first-signoff`) gave SIGNOFF FAIL, with 26 checks passed and
three failed. Two of the three have been answered since and passed when
run alone: the unread AHB inputs are listed with their reason, and an empty
row under the keep-out brought the VSS drop from 3.15% to 1.13% (run
`006-row-under-keep-out`). The record of figures stays open in
`signoff/pending`, and the whole run has not been repeated. RTL freeze is
declared below. The figures come from the routed database of run `004` and
the whole sign-off run `005`, on the RTL of commit `b87884c`, except where
run `006` is named.

| Target (requirements) | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | met at 667 ps | +1.7 ps (func), +7,177 ps (shift) | `005` |
| Hold at SS and FF | met | +22.7 ps at SS, +6.6 ps at FF, both modes | `005` |
| Voxel input delay | 300 ps | in `constraints/func.sdc`, sign-off sdc check passes | `005` |
| Pixel output delay | 267 ps | in `constraints/func.sdc`, sign-off sdc check passes | `005` |
| AHB and scan delays | 1.25 ns | in the SDC of both modes, sign-off sdc check passes | `005` |
| Outline | 1.5:1 at 64% starting use | die 265.68 x 177.12 um, core 259.2 x 172.8 um | `003` |
| Keep-out | square, side one fifth of the height, north-east | 34.56 um at the core corner, no cells, M1 to M7 blocked | `004` |
| Signal layers | M1 to M7, M8 and M9 power only | no net above M7 | `005` |
| Static IR drop | within 3% per rail | VDD 1.14%, VSS 1.13% (run `005` had 3.15% on VSS) | `006` |
| SLVT share | at most 35% of cells | 16.8% of 84,359 cells | `004`, `make check-vt` |
| Latency | at most 23 cycles, the same at every level | exactly 23 at levels 0 to 3, RTL and final netlist | `make latency` |
| Fanout of datapath registers | at most 24 sinks | 19 on the routed design | `004`, `make check-fanout` |
| Stage balance | arithmetic stages within 133 ps, routed | 130.5 ps | `004`, `make check-stage-balance` |
| Throughput | one level-0 slice per 1,024 cycles at four lanes | `FIGURE slice_cycles 1024`, ratio 1.0 | `005` |
| Size | about 85,000 placed instances | 84,359 cells, 6,281 taps, 12 SRAMs | `005` |
| Bit-exact results | against the C model | twelve bench runs pass, RTL and both netlists | `005` |
| Scan | 16 balanced chains | 16 chains of 963 or 964 flops shift | `make check-scan` |
| DRC and LVS | no error beyond a stock block's | 0 judged DRC markers, LVS clean | `005` |
| Power | estimate | 101.3 mW on the workload, 50.8 mW of it the SRAM models | `005` |

Power and drop figures rest on the abstract SRAM models and are estimates.

### RTL freeze

The RTL is frozen at commit `b87884c`, with the outline at a die of
265.68 x 177.12 um (47,057 um2) and a core of 259.2 x 172.8 um. A later RTL
change needs a reason from a report, a review or a failing test, written in
its commit.

## Building and testing

You need the machine's `signoff` command (the project's sign-off), the
OpenROAD flow scripts in `$FLOW_HOME`, the ASAP7 platform, Verilator,
OpenROAD, Tcl and gcc. The synthesis, place-and-route, simulation and
equivalence tools, their versions and which step each one runs are listed in
[tools/README.rst](tools/README.rst).

The test command, which CI runs on every landing, is:

```
make ci
```

It runs the model's unit test and checks the committed vectors, the sign-off
command's lock, design, bench and mutant checks, the latency, four-state and
lane-count checks, synthesis and placement at full size, the floorplan,
fanout, stage-balance, Vt and scan checks and the early constraint check on
the placed design, then clock trees and routing, which fail on a router
violation, an unrouted net or a negative slack, and the equivalence of the
final netlist with the RTL.

`make signoff` builds the design to GDS from a clean checkout, runs the whole
`signoff` command, and runs the project's checks on the final design. It
runs outside CI; the sign-off command alone took 67 minutes on four cores in
run `005`.
Other targets are described in [tools/README.rst](tools/README.rst) and
`mk/checks.mk`.

## Contents

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, design review, verification |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench |
| `model/` | C reference model and the vector generator |
| `tests/` | Vector cases, latency, four-state, lane-count checks, simulation models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Floorplan, power grid, pin, scan and placement scripts |
| `scripts/` | Floorplan, fanout, stage-balance, Vt and layout checks, layout picture |
| `mk/` | Make rules of the project's checks |
| `signoff/` | Sign-off configuration and the locked limits |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | Table of runs and a record of each run that decided something |
