# Saltpan-VRC

Saltpan-VRC is the volume resampling and ray-compositing slice of a medical
visualization accelerator. It takes four pre-classified voxels per cycle from
a multiresolution volume store, resamples them with a separable three-tap
convolution at one of four resolution levels, composites the samples front
to back into 4,096 ray accumulators, and streams the finished rays to the
warp unit. It is one flat block, `saltpan_vrc`, in ASAP7 at 1.5 GHz, with
twelve 256 x 128 SRAMs and about 82,000 placed instances.

![Placed layout](runs/images/003-placed.png)

The picture shows the placed design of run `003-placement`: the slice
memories in two tiers at the west, the accumulators below the corner
keep-out at the east, and the convolver lanes between them.

## Status

The design is not signed off. It has been synthesized and placed at full
size; clock trees, routing, GDS and the whole sign-off run are still to
come. The figures below come from the commit that carries this README, and
each names its run in `runs/`.

| Target (requirements) | Required | Measured | Run |
|---|---|---|---|
| Core clock | 667 ps at SS, 0.63 V, 100 C | placed WNS -7.3 ps, TNS -15.3 ps (estimated parasitics) | `003-placement` |
| Setup and hold with 5% OCV, hold at FF | met | not yet timed after the clock tree | |
| Voxel input delay | 300 ps | in `constraints/func.sdc`, early check passes | `003-placement` |
| Pixel output delay | 267 ps | in `constraints/func.sdc`, early check passes | `003-placement` |
| AHB and scan delays | 1.25 ns | in the SDC of both modes, early check passes | `003-placement` |
| Outline | 1.5:1 at 64% starting use | core 259.2 x 172.8 um, die 265.68 x 177.12 um | `003-placement` |
| Keep-out | square, side one fifth of the height, north-east | 34.56 um, no cells, M1 to M7 blocked | `003-placement` |
| Signal layers | M1 to M7, M8 and M9 power only | set in the flow, not yet routed | |
| Static IR drop | within 3% per rail | not yet run | |
| SLVT share | at most 35% of cells | 16.3% of placed standard cells | `003-placement` |
| Latency | at most 23 cycles, the same at every level | exactly 23 cycles at levels 0 to 3 on RTL and on the synthesized netlist | `tests/latency` |
| Fanout of datapath registers | at most 24 sinks placed | not yet measured | |
| Stage balance | arithmetic stages within 133 ps of each other, routed | 115.9 ps at placement | `003-placement` |
| Throughput | one level-0 slice per 1,024 cycles at four lanes | `FIGURE slice_cycles 1024`, ratio 1.0 | bench `workload` |
| Size | about 85,000 placed instances | 82,459 instances (76,166 cells, 6,281 taps, 12 SRAMs) | `003-placement` |
| Bit-exact results | against the C model | all twelve bench runs pass in Verilator and in the simulator | bench |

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
lane-count checks, synthesis and placement at full size, the floorplan check,
the early constraint check on the placed DEF, and the equivalence of the
placed netlist with the RTL.

Other targets: `make synth`, `make place`, `make place-report`,
`make check-floorplan`, `make eqcheck`, `make early`, `make bench-sim`.

## Contents

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench |
| `model/` | C reference model and the vector generator |
| `tests/` | Vector cases, latency, four-state, lane-count checks, simulation models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Floorplan, power grid, pin, scan and placement scripts |
| `scripts/` | Floorplan check and layout picture |
| `signoff/` | Sign-off configuration and the locked limits |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | Table of runs and a record of each run that decided something |
