# Saltpan-VRC

Saltpan-VRC is the volume resampling and ray-compositing slice of a medical
visualization accelerator. It takes four pre-classified voxels per cycle from
a multiresolution volume store, resamples them with a separable three-tap
convolution at one of four resolution levels, composites the samples front
to back into 4,096 ray accumulators, and streams the finished rays to the
warp unit. It is one flat block, `saltpan_vrc`, in ASAP7 at 1.5 GHz, with
twelve 256 x 128 SRAMs and 77,441 placed cells.

![Routed layout of release 2.0](runs/images/017-routed-small.png)

The picture shows the routed design of release 2.0, which release 2.1
hands off again and whose final DEF the release runs rebuilt byte for byte
(picture from run `017`): the slice
memories in two tiers at the west, the accumulators against the east edge
below the keep-out at the north-east corner, and the convolver lanes
between them.

## Releases

| Release | Commit | Change |
|---|---|---|
| 1.0 | `5d3bc43` | First release (run `010-release-1.0`) |
| 1.1 | `013b131` | STATUS.PENDING clears at the edge of a section's first beat, as the specification describes, so a COMMIT in the next cycle is accepted. Delivered as a functional ECO on release 1.0's routed database: one flop removed, no cell added or moved, ten nets routed again and the flop's output net gone, LEF and pins unchanged (runs `011-eco-pending-clear` and `012-release-1.1`) |
| 1.2 | `f67b849` | The layout and function of release 1.1, with the ECO in its own form: `rtl/`, `tb/` and the flow are release 1.0's, the RTL change and its bench runs are patches in `eco/`, and the ECO has its own sign-off configuration (runs `013-eco-form` and `014-release-1.2`) |
| 2.0 | `adf480e` | A new implementation for power: release 1.2's function cycle for cycle, outline, pins, pin order and port budgets, with clock gates on the registers that hold their value and a new layout. 87.9 mW on the workload at TT against 101.5 mW (runs `015` to `018-release-2.0`) |
| 2.1 | `cfafd38` | Release 2.0's layout with timing models that agree with sign-off: the SPEF is sign-off's extraction, the models are written with the timer reading each arc as its Liberty table gives it (SS minimum period of `clk` 644.7 ps against 672.0 ps), and `make handoff` checks each model against the flat design at every corner. The y and z tap copies are proved against release 1.2's by a property proof, and the project's scripts are Tcl (runs `019-timer-agreement` and `020-release-2.1`) |

Each release builds from its own commit. The `tb/` of releases 1.0 to 1.2
is not the bench that is now locked, and no release up to 2.1 has the 1.6
GHz grade's locked limits, so the sign-off command's lock check fails on
those commits today; their sign-off records stand.

## Status

Main is work in progress toward release 3.0: the 1.6 GHz grade (`clk` at
625 ps, the specification's Speed grades) on one new layout that also signs
off at 1.5 GHz, pin-compatible with release 2.1. Release 2.1 (commit
`cfafd38`) is the signed-off release, at 1.5 GHz only, and the table below
gives its figures.

The RTL is release 2.1's. Timed at 625 ps, release 2.1's final database
missed setup by 19.6 ps at SS on 169 endpoints, all of them logic depth on
cells sized for 667 ps (run `021`), so the layout is built again at 625 ps
with the RTL unchanged. The first such layouts meet every timing check at
625 ps in sign-off (run `022`). The 1.6 GHz configuration cannot pass its
bench: the locked bench's ahb run never ends at 625 ps, where `hclk` is
exactly four core periods, so that run, its gate simulations and the
coverage and mutant checks of the 1.6 GHz configuration stand in
`tb/pending`. The same run passes at 624 ps on the RTL and the final
netlist (`make ahb-624`), and at 667 ps in the 1.5 GHz configuration.
`signoff/pending` is empty.

Release 2.1 was signed off from `git clone --depth 1` of `cfafd38`: `make
signoff` rebuilt the final DEF byte for byte (MD5
`72fc0ad3d5cccfe1281d698132328c36`), gave SIGNOFF PASS (28 checks passed,
the others not applicable) and passed the project's checks, `signoff run
signoff/saltpan_vrc.toml --release` gave SIGNOFF PASS (29 checks passed,
the record 18 of 18), and `make handoff` wrote and read back every view and
passed the model check at SS, TT and FF (run `020-release-2.1`). The
commits of releases 1.0 to 2.1 have no `signoff/saltpan_vrc_1g6.toml` and no
copy of the 1.6 GHz grade's locked limits, so the sign-off command's lock
check fails on them today; they still build from their commits, and their
records stand. The integration notes list what changes for the chip and
the open items ([doc/integration.rst](doc/integration.rst)). The layout
figures below are release 2.1's, from run `018`, whose layout it hands off,
unless another run is named.

The design is release 1.2's delivered RTL, with the PENDING change folded
into `rtl/`, and clock gates on the registers that held their value:
the weight-table and line-delay entries, the y and z tap copies, the
position generator's section steps and the AHB shadow, pending and response
registers (the specification, Clock gating for power). The tap copies hold
where release 1.2 reloaded them. They and their enable registers rest on a
property proof that they equal release 1.2's copies whenever a beat reads
them (`tests/formal`), every output of the block rests on the lockstep check
of both RTLs in every cycle of every bench run (`tests/lockstep`), and every
other register is proved equal to release 1.2's register by register
(`tests/equivalence`). The equivalence proof of the RTL as it is ends
INCONCLUSIVE, because the two copy enable registers have no partner, and
stays a listed miss. Release 3.0 changes no RTL, so these checks stand for
it unchanged. Standard-cell power fell from 50.65 mW to 37.05 mW in release
2.0.

| Target (requirements) | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 20 ps uncertainty | met at 667 ps | +22.4 ps (func), +7,075 ps (shift); TT +123.4 ps, FF +175.8 ps (release 1.2: +18.0 ps at SS) | `018` |
| Hold at SS and FF, 10 ps uncertainty | met | +23.6 ps SS, +15.6 ps TT, +9.0 ps FF, in both modes | `018` |
| Voxel input delay, west edge | 300 ps | constrained from the mean clock arrival (290.5 ps at SS); setup, hold and port skew (5.0 ps) pass | `018` |
| Pixel output delay, east edge | 267 ps | constrained as above; pass | `018` |
| AHB and scan delays, south edge | 1.25 ns | in the SDC of both modes; pass | `018` |
| Outline | 1.5:1 at 64% starting use, fixed at RTL freeze | die 265.68 x 177.12 um (47,057 um2, the locked goal), core 259.2 x 172.8 um, as in release 1.2; 66.6% used on the final DEF | `018` |
| Keep-out | square at the north-east corner, side a fifth of the outline height, no cells and no M1 to M7 routing | 35.424 um from the die corner; no cell, pin or M1 to M7 shape in it on the final DEF | `018`, `make check-floorplan-final` |
| Signal layers | M1 to M7, M8 and M9 for power | no net above M7 | `018` |
| Static IR drop, SRAMs at 3 mW | within 3% per rail | VDD 0.82%, VSS 0.86% (estimate) | `018` |
| SLVT share | at most 35% of cells | 22.44% of 77,441 cells | `018`, `make check-vt` |
| Latency | at most 23 cycles, the same at every level | exactly 23 at levels 0 to 3, RTL and final netlist | `018`, `make latency` |
| Fanout of datapath registers | at most 24 sinks | 20 on the final design, the enable decoders' loads included | `018`, `make check-fanout` |
| Stage balance | arithmetic stages within 133 ps (a fifth of the period), routed | 98.0 ps on the sign-off SPEF at SS | `018`, `make check-stage-balance` |
| Throughput | one level-0 slice per 1,024 cycles at four lanes | `FIGURE slice_cycles 1024`, ratio 1.0 | `018` |
| Size | about 85,000 placed instances and 12 SRAMs | 77,441 cells, 12 SRAMs; the RTL synthesizes to 59,499 cells (release 1.2: 83,399 and 69,861); no cell added to reach a size | `018` |
| Bit-exact results | against the C model | twelve bench runs pass on the RTL and the synthesized and final netlists | `018` |
| Same function as release 1.2 | outputs equal cycle for cycle | lockstep check over the twelve bench runs; every register but the y and z tap copies proved equal; the tap copies proved equal wherever a beat reads them | `018`, `make lockstep`, `make equivalence-release`, `make copy-proof` |
| Timing models | accepted by a chip-level check | `clk` minimum period 644.7 ps at SS (667 ps less sign-off's slack: 644.6 ps); every port within 5 ps of the flat design at every corner, long `vox_data` inputs within 15 ps (largest 12.6 ps) | `019`, `make handoff` |
| Scan | 16 balanced chains, shift at 100 MHz | 16 chains of 963 or 964 flops (15,416) shift on the final netlist | `018`, `make check-scan` |
| DRC and LVS | no error beyond a stock block's | 0 judged DRC markers, LVS clean (SRAMs as LEF abstracts) | `018` |
| Power | at most 95.0 mW on the workload at TT (`[[goal]]`) | 87.86 mW, 50.81 mW of it the SRAM models and their static estimate; standard cells 37.05 mW (release 1.2: 101.47 and 50.65 mW) | `018` |
| Mutants and coverage | sign-off bars | 29 of 30 and 19 of 20 caught, each survivor explained in the verification document; 100% of lines and branches | `018` |

Power and drop figures rest on the abstract SRAM models and are estimates.
The kit has no SRAM layout, so the GDS carries the SRAMs' outlines and pins
only. Open items and limits are listed in the integration notes
([doc/integration.rst](doc/integration.rst)).

### RTL freeze

The RTL is frozen at commit `b87884c`, with the outline at a die of
265.68 x 177.12 um (47,057 um2) and a core of 259.2 x 172.8 um. A later RTL
change needs a reason from a report, a review or a failing test, written in
its commit.

## Building and testing

You need the machine's `signoff` command (the project's sign-off), the
OpenROAD flow scripts in `$FLOW_HOME`, the ASAP7 platform, Verilator,
OpenROAD, Tcl with tcllib, KLayout for the GDS steps, SymbiYosys with Yosys
and Yices for the property proof, gcc, patch and procps. The synthesis, place-and-route, simulation and
equivalence tools, their versions and which step each one runs are listed in
[tools/README.rst](tools/README.rst).

The test command, which CI runs on every landing, is:

```
make ci
```

It runs the model's unit test and checks the committed vectors, the latency
and four-state checks on the RTL, the lockstep check of the RTL against
release 1.2's in every bench run and its self-test on a faulty copy, the
property proof of the tap copies and its faulty copies, the sign-off
command's lock, design, bench, mutants and coverage checks at 667 ps and its
lock, design and bench checks at 625 ps, and the lane-count checks. It builds the layout at full size from the checkout
alone, through placement, clock trees and detailed routing to the final
database, which fails on a router violation, an unrouted net or a negative
slack that `signoff/pending` does not list. The floorplan, keep-out and
scan-chain checks and the early constraint check run on the final DEF, the
two grades' constraints are compared (`make grade-check`, with a self-test
on a copy whose pixel budget differs), the scan check shifts through every
chain of the final netlist, the bench's ahb run passes at 624 ps on the RTL
and the final netlist (`make ahb-624`), that netlist is
proved equal to the RTL, and the RTL is proved equal to release 1.2's
register by register (`tests/equivalence`). Its time is given in
[tools/README.rst](tools/README.rst).

`make signoff` builds the layout to GDS from a clean checkout, runs the
whole `signoff` command with `--record` on both configurations,
`signoff/saltpan_vrc.toml` (1.5 GHz) and `signoff/saltpan_vrc_1g6.toml`
(1.6 GHz), which rewrites `runs/signoff.csv`, and runs the project's checks
on the final design at 625 ps. It runs outside CI and
took 48 minutes in run `018`.

The hand-off views are built from the final database into
`build/handoff/`, and nothing of them is committed:

| Target | Views |
|---|---|
| `make handoff` | `saltpan_vrc.gds` (merged with the SRAMs' LEF abstracts), `saltpan_vrc.lef`, `saltpan_vrc_SS.lib`, `saltpan_vrc_TT.lib`, `saltpan_vrc_FF.lib`, `saltpan_vrc.v`, `saltpan_vrc_physical.v`, `saltpan_vrc_SS.spef`, `saltpan_vrc_TT.spef`, `saltpan_vrc_FF.spef` (sign-off's extraction), `func.sdc` (1.5 GHz), `func_1g6.sdc` (1.6 GHz), `shift.sdc`; each is read back, each model is timed against the flat design at its corner under both grades' constraints (`make model-check`), its `clk` minimum period held to the grade's period, and the target fails on a missing or unreadable view or a model that disagrees |
| `make stage-report` | `stage_table.txt` (every arithmetic stage at SS) and `fanout_table.txt` (datapath register fanout) |

`make checks-selftest` shows each project check failing on a faulty input.
It reads the placed DEF and netlist, which `make placed-checks` writes, and
the hand-off views. On release 2.0's build it passed (run `018`).
`make power-split POWER_RUN=DIR` and `tclsh scripts/power_units.tcl DIR
NETLIST` split a sign-off run's power by component, threshold voltage, unit
and cell class. Other targets are described in
[tools/README.rst](tools/README.rst) and `mk/checks.mk`.

## Contents

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, integration notes, design review, verification |
| `rtl/` | SystemVerilog of the design, one module per file |
| `tb/` | Self-checking testbench (locked) |
| `model/` | C reference model and the vector generator |
| `tests/` | Vector cases, latency, four-state, lane-count, lockstep and SECTIONS-wrap checks, the proofs against release 1.2, simulation models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Floorplan, power grid, pin, scan, placement, clock tree and routing scripts |
| `scripts/` | Floorplan, fanout, stage-balance, Vt and layout checks, worst, gated and listed path reports, power by unit, model and GDS comparisons, hand-off views and model check, layout picture |
| `mk/` | Make rules of the project's checks and the hand-off views |
| `signoff/` | Sign-off configuration and the locked limits |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | Table of runs and a record of each run that decided something |
