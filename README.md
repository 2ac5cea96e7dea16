# Saltpan-VRC

Saltpan-VRC is the volume resampling and ray-compositing slice of a medical
visualization accelerator. It takes four pre-classified voxels per cycle from
a multiresolution volume store, resamples them with a separable three-tap
convolution at one of four resolution levels, composites the samples front
to back into 4,096 ray accumulators, and streams the finished rays to the
warp unit. It is one flat block, `saltpan_vrc`, in ASAP7, whose one die
serves a 1.5 GHz grade and a 1.6 GHz grade, with twelve 256 x 128 SRAMs and
81,391 placed cells, 1,920 of them spare cells for metal-only ECOs.

![Routed layout of release 3.1](runs/images/025-routed-small.png)

The picture shows the routed design of release 3.1 (run `025`): the slice
memories in two tiers at the west, the accumulators against the east edge
below the keep-out at the north-east corner, and the convolver lanes
between them. Run `023` shows where the spare cells and decaps stand.

## Releases

| Release | Commit | Change |
|---|---|---|
| 1.0 | `5d3bc43` | First release (run `010-release-1.0`) |
| 1.1 | `013b131` | STATUS.PENDING clears at the edge of a section's first beat, as the specification describes, so a COMMIT in the next cycle is accepted. Delivered as a functional ECO on release 1.0's routed database: one flop removed, no cell added or moved, ten nets routed again and the flop's output net gone, LEF and pins unchanged (runs `011-eco-pending-clear` and `012-release-1.1`) |
| 1.2 | `f67b849` | The layout and function of release 1.1, with the ECO in its own form: `rtl/`, `tb/` and the flow are release 1.0's, the RTL change and its bench runs are patches in `eco/`, and the ECO has its own sign-off configuration (runs `013-eco-form` and `014-release-1.2`) |
| 2.0 | `adf480e` | A new implementation for power: release 1.2's function cycle for cycle, outline, pins, pin order and port budgets, with clock gates on the registers that hold their value and a new layout. 87.9 mW on the workload at TT against 101.5 mW (runs `015` to `018-release-2.0`) |
| 2.1 | `cfafd38` | Release 2.0's layout with timing models that agree with sign-off: the SPEF is sign-off's extraction, the models are written with the timer reading each arc as its Liberty table gives it (SS minimum period of `clk` 644.7 ps against 672.0 ps), and `make handoff` checks each model against the flat design at every corner. The y and z tap copies are proved against release 1.2's by a property proof, and the project's scripts are Tcl (runs `019-timer-agreement` and `020-release-2.1`) |
| 3.0 | `0bc6ed8` | A new layout of release 2.1's RTL built at 625 ps for a 1.6 GHz grade, which also serves the 1.5 GHz grade: the same function cycle for cycle, latency, outline, pins, pin order, port budgets and LEF abstract, with spare cells and decaps. The 1.5 GHz grade is signed off; the 1.6 GHz grade meets timing (+18.3 ps at SS) and power (90.94 mW) but is not signed off, because the locked bench's `ahb` run cannot end at 625 ps (runs `021` to `024-release-3.0`) |
| 3.1 | `592c79f` | The AHB slave's fabric half sees a core reset of any width: the core reset clears its copy of the core's ready level, and a second two-flop stage retimes that level for its decisions, so no write sampled after `rst_n` falls takes effect (`make reset-write`). A new layout at 625 ps in the same outline, with the same pins and LEF abstract. The 1.5 GHz grade is signed off; the 1.6 GHz grade meets timing (+8.0 ps at SS) and power (90.56 mW) but is not signed off, for the same reason as in 3.0 (run `025-release-3.1`) |

Each release builds from its own commit. The `tb/` of releases 1.0 to 1.2
is not the bench that is now locked, and no release up to 2.1 has the 1.6
GHz grade's locked limits, so the sign-off command's lock check fails on
those commits today; their sign-off records stand. The ECO scripts and
patches of releases 1.1 and 1.2 are kept in `eco/release-1.2` and
`tools/eco/release-1.2`, outside the build and CI. They run at commit
`f67b849`.

## Status

Release 3.1 is commit `592c79f`. From `git clone --depth 1` of it, `make
signoff` built the layout (final DEF MD5
`e6d5b16099dc0e5716f8711b6d650904`, rebuilt byte for byte in a second build
folder), ran the sign-off command with `--record` on both configurations
and passed the project's checks. In the same clone `signoff run
signoff/saltpan_vrc.toml --release` gave SIGNOFF PASS, and `make handoff`
wrote and read back every view and passed the model check at SS, TT and FF
under both grades' constraints (run `025-release-3.1`). The figures below
come from that run unless another run is named.

- The 1.5 GHz grade (`signoff/saltpan_vrc.toml`, 667 ps) is signed off:
  SIGNOFF PASS, 28 checks passed and the others not applicable, and 29 with
  the record in the release run.
- The 1.6 GHz grade (`signoff/saltpan_vrc_1g6.toml`, 625 ps) is not signed
  off. Its sign-off run ends SIGNOFF OPEN: 24 checks pass, timing, power,
  IR drop, DRC and LVS among them, and the open rows are those of
  `tb/pending` alone. The locked bench's `ahb` run cannot end at 625 ps,
  where its 2.5 ns `hclk` is exactly four core periods, so the run waits
  forever for an `hclk` edge in mid-cycle. Its gate simulations and the
  configuration's coverage and mutant checks, which need every run to pass
  first, fail with it. The same run passes at 624 ps on the RTL and the
  final netlist (`make ahb-624`), and at 667 ps in the 1.5 GHz grade, which
  also judges coverage and mutants. The grade meets 625 ps with +8.0 ps of
  setup at SS, and its SS timing model gives `clk` a minimum period of
  617.0 ps. `--release` ran on the 1.5 GHz configuration alone.

`signoff/pending` is empty.

The RTL is release 3.0's with one change after the freeze: the fabric half
of the AHB slave now takes the core reset, so that a `rst_n` pulse of any
width, even one of 30 ps that spans no `clk` edge, reaches it, and a write
sampled after `rst_n` falls ends with OKAY and its data, or with ERROR and
no effect. The reset write check (`make reset-write`, on the RTL at both
periods and LANES 2, 4 and 8, and on the final netlist) failed on release
3.0's RTL (277 of 1,515 writes at 667 ps) and passes now. Release 3.0's RTL
is release 2.1's: release 1.2's delivered RTL with the PENDING change
folded into `rtl/`, and clock gates on the registers that held their value
(the specification, Clock gating for power). Against release 1.2's RTL
with the same reset change applied (`tests/lockstep/reset_mend.patch`), the
y and z tap copies and their enable registers rest on a property proof
(`tests/formal`), every output of the block on the lockstep check of both
RTLs in every cycle of every bench run (`tests/lockstep`), and every other
register on a proof register by register (`tests/equivalence`). The
equivalence proof of the RTL as it is ends INCONCLUSIVE, because the two
copy enable registers have no partner, and stays a listed miss.

| Target (requirements) | Required | Measured, 1.5 GHz grade (667 ps) | Measured, 1.6 GHz grade (625 ps) | Run |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 20 ps uncertainty | met | +50.0 ps (func), +7,164 ps (shift); TT +125.2 ps, FF +165.0 ps (release 3.0: +60.3 ps at SS) | +8.0 ps (func), +7,164 ps (shift); TT +83.2 ps, FF +123.0 ps (release 3.0: +18.3 ps) | `025` |
| Hold at SS and FF, 10 ps uncertainty | met | +24.7 ps SS, +16.2 ps TT, +8.5 ps FF, in both modes | the same | `025` |
| Voxel input delay, west edge | 300 ps | constrained from the mean clock arrival (299.0 ps at SS); setup, hold and port skew (9.4 ps) pass | the same | `025` |
| Pixel output delay, east edge | 267 ps | constrained as above; pass | the same | `025` |
| AHB and scan delays, south edge | 1.25 ns | in the SDC of both modes; pass | the same | `025` |
| One constraint set for both grades | only the period and its one-period bounds differ | `make grade-check` passes, and fails on a copy with one port budget changed | the same | `025` |
| Outline | 1.5:1 at 64% starting use, fixed at RTL freeze | die 265.68 x 177.12 um (47,057 um2, the locked goal), core 259.2 x 172.8 um; LEF abstract byte for byte release 3.0's | the same | `025` |
| Keep-out | square at the north-east corner, side a fifth of the outline height, no cells and no M1 to M7 routing | 35.424 um from the die corner; no cell, pin or M1 to M7 shape in it on the final DEF (`make check-floorplan-final`) | the same | `025` |
| Signal layers | M1 to M7, M8 and M9 for power | no net above M7 | the same | `025` |
| Static IR drop, SRAMs at 3 mW | within 3% per rail | 0.94% (estimate) | 1.00% (estimate) | `025` |
| SLVT share | at most 35% of cells | 22.88% of 81,391 cells (`make check-vt`) | the same | `025` |
| Latency | at most 23 cycles, the same at every level | exactly 23 at levels 0 to 3, RTL and final netlist (`make latency`) | the same | `025` |
| Fanout of datapath registers | at most 24 sinks | 20 on the final design (`make check-fanout`) | the same | `025` |
| Stage balance | arithmetic stages within a fifth of the period, routed | 102.8 ps on the SS SPEF, within 133 ps | 102.8 ps, within 125 ps (`make check-stage-balance`) | `025` |
| Throughput | one level-0 slice per 1,024 cycles at four lanes | `FIGURE slice_cycles 1024`, ratio 1.0 | the same | `025` |
| Size | about 85,000 placed instances and 12 SRAMs | 81,391 cells (79,471 logic and clock tree, 1,920 spare cells), 12 SRAMs, 9,933 decaps; the RTL synthesizes to 61,074 cells at 625 ps; no cell added to reach a size | the same | `025` |
| Bit-exact results | against the C model | twelve bench runs pass on the RTL and the synthesized and final netlists | eleven pass; `ahb` open (see above), passes at 624 ps | `025` |
| No transfer accepted while the logic behind the port is in reset | an AHB write sampled after `rst_n` falls ends with OKAY and its data, or with ERROR and no effect | 0 failures in 1,515 writes around 505 `rst_n` pulses, LANES 2, 4 and 8 and the final netlist (`make reset-write`) | the same | `025` |
| Same function as release 2.1 | outputs equal cycle for cycle | equal to release 1.2's RTL with the same reset change in every cycle of every bench run (`make lockstep`); the final netlist is proved equal to the RTL | the same | `025` |
| Timing models | accepted by a chip-level check, `clk` minimum period within the period at SS | `clk` minimum period 617.0 ps at SS; every port within 5 ps of the flat design at every corner, long `vox_data` inputs within 15 ps (largest 10.5 ps) | the same models, checked under the 625 ps constraints too | `025` |
| Scan | 16 balanced chains, shift at 100 MHz | 16 chains of 963 or 964 flops (15,416) shift on the final netlist (`make check-scan`); the spare flops stand in no chain | the same | `025` |
| Spare cells and decaps | groups over the core, decaps placed before detailed routing | 96 groups of 20 cells, every core point within 28.8 um of a group; 9,933 decaps (14.1 pF), none moved by the post-route repair | the same | `023`, `025` |
| DRC and LVS | no error beyond a stock block's | 0 judged DRC markers, LVS clean (SRAMs as LEF abstracts) | the same | `025` |
| Power | at most 95.0 mW on the workload at TT (`[[goal]]`) | 87.64 mW, 50.82 mW of it the SRAM models and their static estimate (release 3.0: 88.00 mW) | 90.56 mW, 51.55 mW of it the SRAM models and their static estimate | `025` |
| Mutants and coverage | sign-off bars | 29 of 30 and 19 of 20 caught, each survivor explained in the verification document; 100% of lines and branches | open: both need every run to pass at 625 ps | `025` |

Power and drop figures rest on the abstract SRAM models and are estimates.
The kit has no SRAM layout, so the GDS carries the SRAMs' outlines and pins
only. Open items and limits are listed in the integration notes
([doc/integration.rst](doc/integration.rst)).

### RTL freeze

The RTL is frozen at commit `b87884c`, with the outline at a die of
265.68 x 177.12 um (47,057 um2) and a core of 259.2 x 172.8 um. A later RTL
change needs a reason from a report, a review or a failing test, written in
its commit. Release 3.1's change to the AHB slave's reset handshake
(commit `b29c43c`) gives the failing reset write check as its reason.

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
and four-state checks on the RTL, the reset write check on the RTL with its
self-test on release 3.0's fabric half, the measurement of the AHB
crossing's wait states, the lockstep check of the RTL against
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
and the final netlist (`make ahb-624`), the reset write check runs on
the final netlist (`make reset-write-netlist`), that netlist is
proved equal to the RTL, and the RTL is proved equal to release 1.2's
register by register (`tests/equivalence`). Its time is given in
[tools/README.rst](tools/README.rst).

`make signoff` builds the layout to GDS from a clean checkout, runs the
whole `signoff` command with `--record` on both configurations,
`signoff/saltpan_vrc.toml` (1.5 GHz) and `signoff/saltpan_vrc_1g6.toml`
(1.6 GHz), which rewrites `runs/signoff.csv`, and runs the project's checks
on the final design at 625 ps. It runs outside CI and
took 72.4 minutes in run `025`, beside the hand-off and the release run.

The hand-off views are built from the final database into
`build/handoff/`, and nothing of them is committed:

| Target | Views |
|---|---|
| `make handoff` | `saltpan_vrc.gds` (merged with the SRAMs' LEF abstracts), `saltpan_vrc.lef`, `saltpan_vrc_SS.lib`, `saltpan_vrc_TT.lib`, `saltpan_vrc_FF.lib`, `saltpan_vrc.v`, `saltpan_vrc_physical.v`, `saltpan_vrc_SS.spef`, `saltpan_vrc_TT.spef`, `saltpan_vrc_FF.spef` (sign-off's extraction), `func.sdc` (1.5 GHz), `func_1g6.sdc` (1.6 GHz), `shift.sdc`; each is read back, each model is timed against the flat design at its corner under both grades' constraints (`make model-check`), its `clk` minimum period held to the grade's period, and the target fails on a missing or unreadable view or a model that disagrees |
| `make stage-report` | `stage_table.txt` (every arithmetic stage at SS) and `fanout_table.txt` (datapath register fanout) |

`make checks-selftest` shows each project check failing on a faulty input.
It reads the placed DEF and netlist, which `make placed-checks` writes, and
the hand-off views. On release 3.0's build it passed, 15 cases (run `024`).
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
| `tests/` | Vector cases, latency, four-state, lane-count, lockstep, SECTIONS-wrap, ahb, reset write and wait-state checks, the proofs against release 1.2, simulation models |
| `constraints/` | SDC for the `func` and `shift` modes; `func` takes the core period of either grade |
| `designs/` | Design description of the 1.6 GHz grade, which runs the bench at 625 ps |
| `flow/` | Floorplan, power grid, pin, scan, placement, clock tree and routing scripts |
| `scripts/` | Floorplan, fanout, stage-balance, Vt and layout checks, worst, gated and listed path reports, power by unit, model and GDS comparisons, hand-off views and model check, layout picture |
| `mk/` | Make rules of the project's checks and the hand-off views |
| `signoff/` | Sign-off configurations of both grades and their locked limits |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | Table of runs and a record of each run that decided something |
| `eco/` | The ECO files of releases 1.1 and 1.2, kept outside the build and CI |
