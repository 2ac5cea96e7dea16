Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row gives the failing case that was shown,
its severity, the change made, and the test or run that covers it. A second
set of cases (rows 12 to 15) came from reading the plan and the
requirements later, and row 16 from comparing the RTL of release 1.0 with the
specification. Rows 17 to 21 came from the same kind of review of the clock
gating plan of release 2.0 (the specification's section on clock gating
for power), given the requirements and the plan only, with the cases of a
table write in a section's first-beat cycle, a refused table write during
a section, scan shift, a core reset in mid-section, a level change between
sections and the enables after reset. Rows 22 to 26 came from a review of
release 2.1's plan against the requirements and release 2.0's project, and
rows 27 to 31 from a review of release 3.0's plan (the 1.6 GHz grade)
against the requirements and release 2.1's project. Row 32 is a failing
directed test of release 3.0, and rows 33 to 36 came from a review of the
mended reset handshake (the specification, Resets), given the requirements,
the plan and the RTL of the AHB crossing, with the cases of short and
repeated core reset pulses, a pulse inside an address phase, a pulse while
a request or its acknowledge crosses, both resets released close together,
and a stopped ``clk``. The
test names are the bench runs of ``design.json`` and the project checks
under ``tests/``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 12 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Perspective, level 0, eye 128 slices away. Ray 32 has its kernel
       center at datum 32 at slice 3 and at datum 33 at slice 5, so one
       accumulator receives samples of two rays.
     - Blocks perspective compositing
     - Rays are bound to kernel centers once per section. Later slices use
       the ray's offset from its center, and a sample is invalid once the
       offset leaves the tables' range. The specification gives the
       section-depth rule.
     - Bench run ``perspective``, bit-exact against the model, with rays
       that leave the range
   * - 2
     - Accumulator words packed as four beats of one lane. The first beat's
       sample reaches the SRAM at cycle 26, or 36 after a 10-cycle pause.
     - Blocks the fixed latency
     - A word holds one beat across all lanes, with one memory per beat
       phase, in both memory groups.
     - ``tests/latency`` at every level with random gaps, on RTL and on the
       final netlist
   * - 3
     - Reads and writes at fixed stages meet on one port after a 4-cycle
       pause, and at 8 lanes the level-3 slice is 8 beats, so a read
       overtakes the write-back.
     - Costs a memory redesign
     - Read and write of one position at most two stages apart on the
       slice memories, read at stage 20 and write at 23 on the
       accumulators, with the early read at stage 19 at 8 lanes. The
       specification proves both, and the LANES = 2 and 8 schedules.
     - SRAM wrapper assertion in every run, bench run ``stalls``,
       ``tests/lanes`` at 2 and 8 lanes
   * - 4
     - ``pix_ready`` registered at its pin repeats or loses a beat with
       ready 1, 1, 0, 1. A registered AHB address phase cannot give IDLE a
       zero-wait OKAY.
     - Blocks both protocols
     - ``pix_ready`` drives the output hold enable and a skid register.
       The address phase sets the next ``ahb_hreadyout`` and
       ``ahb_hresp``. ``vox_ready`` is computed one beat ahead.
     - Bench runs ``stalls`` and ``ahb`` under protocol assertions
   * - 5
     - Readout not overlapped and geometry refused during a section cost
       about 1,100 idle cycles per level-0 section.
     - Costs throughput
     - The readout overlaps the next section's first two slices, and the
       geometry has a shadow set that a commit hands to the next section.
     - Bench run ``workload`` (FIGURE slice_cycles, sections back to back)
   * - 6
     - A 3.7 ns ``rst_n`` pulse during an AHB write makes the core perform
       the write twice while the master gets ERROR.
     - Blocks defined reset behaviour
     - Four-phase handshake. The core half stays in reset until the fabric
       has dropped its request, and the ERROR comes from the same ready
       level.
     - Bench run ``reset_core`` with short and long pulses and an access in
       the first cycle after the reset ends
   * - 7
     - ``rst_n`` falls 50 ps after an edge, ``vox_ready`` stays high and a
       beat is taken by logic that is being reset.
     - Breaks the reset rule
     - ``vox_ready`` and ``pix_valid`` are forced low at the pins by the
       reset synchronizer's asynchronous output.
     - Bench run ``reset_core`` with an edge-adjacent reset
   * - 8
     - Stacked slice tiers close every pin channel, so about 1,600 memory
       nets leave on M6 alone. The north accumulator tier leaves two lanes
       a 39 um strip.
     - Costs a floorplan redesign
     - Read and write registers in each channel, accumulators at the east
       edge below the keep-out with open channels, another recorded
       arrangement for a lower core.
     - Placement and global-route run with congestion map and picture in
       ``runs/``
   * - 9
     - 667 ps less uncertainty, setup, scan clock-to-output and derate
       leaves 469 to 492 ps, so 450 ps of logic leaves too little wire.
     - Costs a redesign after the stage map
     - About 410 ps of LVT logic per arithmetic stage, SLVT only from placed
       timing.
     - Synthesis and placement timing per stage in ``runs/``
   * - 10
     - A weight bit drives 12 gates in each of two channels plus the scan
       input (25 sinks), and synthesis merges equal lane copies into one
       register of 96 sinks.
     - Blocks the fanout target
     - Copies per lane and per channel, kept through synthesis, and further
       clones from placed timing.
     - The project's fanout script on the placed and the routed design
   * - 11
     - The locked ``cells`` of 170,000 lets sign-off accept 255,000
       synthesized cells.
     - None
     - Kept as a ceiling. The size target is the placed-instance count near
       85,000, reported in the README.
     - Cell counts at the first synthesis and at each run in ``runs/``
   * - 12
     - A level-0 section A is followed by level-3 sections B and C with
       three slices. B finishes while A is still read out, and C's
       composites overwrite words 0 to 15 although the pixel stream was
       never held. B's first beat also changes the level that A's readout
       needs.
     - Loses rays
     - The readout keeps its own level. Composited beats and flush beats
       wait while any earlier readout still owes reads.
     - Bench run ``stalls`` with the ``mixed`` case
   * - 13
     - Geometry writes during a section are both allowed and refused, and
       a shadow set can be copied half written at the next first beat.
     - Wrong images without an error
     - Geometry is always writable into the shadow set. COMMIT hands a
       complete set to the next section, ``vox_ready`` waits for it, and
       only table writes during a section end with ERROR.
     - Bench run ``ahb`` (commit while pending, table write while active)
       and every programmed section
   * - 14
     - With D = 3 the flush beats of the next section write words 1,007 to
       1,023 while the readout is held at word 1,010.
     - Loses rays
     - Flush beats obey the same wait as composited beats, and always
       follow composited beats that already waited.
     - Bench run ``stalls`` with ``mixed`` and random ``pix_ready``
   * - 15
     - Zero neighbors at window edges darken every section border, and
       bit-exact tests cannot show it because the model uses the same
       zeros.
     - Visible artifact
     - Border centers are never valid and windows overlap by two data in x
       and y, as sections do in z. The host and warp unit rules are in the
       specification.
     - Model unit test of an invalid border ray, and every bench case
   * - 16
     - A COMMIT that the core takes in the cycle after a section's first
       beat ends with ERROR, although the set that it would replace has
       already been copied into the active set. PENDING cleared one edge
       after the first beat, against the specification's register
       description.
     - Spurious ERROR
     - PENDING clears at the edge of the first beat (release 1.1, applied
       as an ECO on the routed database of release 1.0).
     - Bench run ``ahb`` (COMMIT swept across the cycles around a first
       beat, with STATUS read in the same window)
   * - 17
     - The table of expected savings gave 13.7 mW for the tables, line
       delays and y and z copies, where the first gated layout saved
       10.2 mW in all. The tree above the gates keeps running and the
       enable logic adds power. The x-copy row (0.7 mW) exceeded the copies'
       whole clock-pin power (0.68 mW).
     - Power budget wrong, target still met
     - The table gives the saving measured per group and the cost in the
       other units. The x copies stay on the free clock.
     - Runs ``015``, ``016`` and ``017`` (power by unit with
       ``scripts/power_units.tcl``), and the sign-off goal on ``power_mw``
   * - 18
     - In four-state simulation of the netlist from unknown values, a tap
       copy's enable compares an index that is still unknown in the first
       section after power-up (x index before two beats, z index before
       the first slice ends). The gate then passes an unknown clock and the
       copy can stay unknown until its index changes.
     - Simulation only. Any two-state start, and silicon, reloads the copy
       while idle with the entry of its own index, so a later equal index
       finds the right value.
     - The x copies are not gated. No change for y and z, so four-state
       netlist simulation of data from unknown values is not a test of the
       block.
     - Sign-off's netlist bench runs (synthesized and final netlist, three
       random starts and all ones); the latency check on the final netlist
       (four-state, accumulator write times only)
   * - 19
     - A copy gate whose flops see the clock 20 ps after the capture flops
       of ``y_clk`` meets a 30 ps skew criterion and still fails stage 7,
       which had +16.6 ps.
     - Setup failure
     - The plan judges each gated group by setup and hold at sign-off with
       the specification's margins, not by a skew figure, and reports the
       slack of stages 3, 7 and 14 and of the table-to-copy paths.
     - Sign-off ``slack``; ``scripts/report_gated_paths.tcl`` in runs
       ``015`` to ``017``
   * - 20
     - The enables are new loads and new timing paths into gates that see
       the clock early: ``table_write`` and the index into 96 decoders,
       ``valid[5]`` and ``pointer_copy`` into 16 per lane, ``load`` into a
       gate above 288 flops. The removed hold multiplexers leave direct
       register-to-register paths (near to far word, write data to the
       entries) that need hold margin.
     - Risk, no failure shown
     - The plan lists the loads and counts them in the fanout target, and
       the clock gating checks are part of setup and hold.
     - Sign-off ``slack`` (clock gating checks, hold at FF) and
       ``electrical`` (fanout); ``scripts/check_fanout.tcl``
   * - 21
     - The plan did not say that ``table_write`` and ``commit`` are the
       accepted strobes, so a refused table write or COMMIT could seem to
       open a gate.
     - Unclear plan
     - The plan names the accepted strobes. A table write during a section
       and a COMMIT with a set pending change nothing, as in release 1.2.
     - Bench run ``ahb`` (refused table write during a section, table
       write in the cycles around a first beat), lockstep check
   * - 22
     - The hand-off GDS is merged again by another tool. It writes the
       records in another order, so the comparison with release 2.0's GDS
       fails on an unchanged layout.
     - Wrong verdict
     - The GDS merge and the GDS checks stay in KLayout, the tool that
       wrote release 2.0's GDS (``scripts/handoff/README.rst``). Only the
       comparison, which reads records, is written again in Tcl.
     - ``scripts/compare_gds.tcl`` on release 2.0's and release 2.1's GDS
       (run ``020``)
   * - 23
     - A fault of one timer is listed as a ``tool:`` row, but no sign-off
       check fails under it. The row must then go, and the fault is no
       longer tracked.
     - Lost open item
     - A fault of sign-off's timer would hang on a project check of its
       own (setup at SS in the other timer on sign-off's extraction). The
       diagnosis found the router's timer at fault instead, in a setting
       that the model script now turns off, so no row was needed.
     - Run ``019``
   * - 24
     - The proof of the tap copies starts from zero. Zero copies then agree
       with zero tables and hide the case that the out-of-section term of
       the copy enable exists for. A proof that writes a table while
       ``running`` is 1 tests a case that the register file never issues.
     - Unsound proof
     - The tables and the index pipeline start free and equal in both
       designs, the copies and their enables free and independent, and
       table writes fall only in cycles with ``running`` low.
     - ``make copy-proof`` with its five faulty copies (run ``020``)
   * - 25
     - The model's arcs are compared with sign-off's slacks directly. They
       differ in reference point, driver and derate, so the comparison
       shows differences that are not faults and can hide ones that are.
     - Wrong comparison
     - Each model is timed as one instance under ``func.sdc``, with the
       same driving cell, loads, derates and uncertainty and the port
       budgets referred to its clock pin through its own clock-tree arcs,
       and the port slacks are compared with sign-off's timer.
     - ``scripts/handoff/check_model.tcl`` in ``make handoff`` at every
       corner, and its bad-input case
   * - 26
     - Another model writer may write no minimum period. A check of an
       absent arc cannot fail.
     - Check that cannot fail
     - The model read-back fails when the minimum period arc of ``clk`` or
       ``hclk`` is missing.
     - ``scripts/handoff/check_view.tcl`` in ``make handoff``, and its
       bad-input case
   * - 27
     - A retiming across the position generator and the convolver lanes
       (stage 7 takes the generator's tap copies), or across the
       accumulator channels and the compositors (stage 22 reads the
       accumulator memories), changes both units' ports. A per-unit proof
       against release 2.1 then fails, and the register-by-register proof
       ends INCONCLUSIVE, on a correct change.
     - Proof that cannot pass
     - A retiming proves the smallest group of units whose outer ports keep
       release 2.1's behaviour by a miter against release 2.1's group, with
       one faulty copy that must fail, and the register-by-register proof
       runs with that group as a black box in both designs. The plan for
       625 ps needs no RTL change (the specification, Speed plan for
       625 ps), so no group exists and the RTL is release 2.1's.
     - Run ``021`` (the measurement that needs no retiming), ``make
       lockstep``, ``make copy-proof``
   * - 28
     - The bench, the gate simulation and the power workload run at
       ``design.json``'s 0.667 ns, which the 1.6 GHz configuration refuses
       for its power at 625 ps.
     - Check that cannot run
     - ``signoff/saltpan_vrc_1g6.toml`` names its own design description,
       ``designs/saltpan_vrc_1g6.json``, at 0.625 ns. At that period the
       locked bench's ahb run cannot end, because ``hclk`` is exactly four
       core periods and the run waits for an ``hclk`` edge in the middle of
       a ``clk`` cycle. It is listed in ``tb/pending``.
     - ``signoff run signoff/saltpan_vrc_1g6.toml --only design,bench`` in
       ``make ci``
   * - 29
     - Decaps placed beside the densest logic before routing take the sites
       that the post-route repair needs, or are moved under routed wires
       by its legalization.
     - Layout fault
     - Decaps are placed and fixed after the last repair before detailed
       routing, by a stated rule that leaves a share of free sites in each
       decap region, and the post-route repair fails if a decap has moved.
     - Run ``023``, the post-route repair's check in ``flow/route_repair.tcl``
   * - 30
     - Five ``set_max_delay`` bounds of one core period are written as
       667 ps, so constraints that differ in the clock alone keep them at
       1.07 periods.
     - Wrong constraint
     - ``constraints/func.sdc`` derives the clock and the five bounds from
       one period value, ``CORE_PERIOD_PS``, and the port budgets stay
       absolute. A project check compares both grades' constraints as the
       timer holds them and fails on any other difference.
     - ``make grade-check`` and its self-test on a copy with the pixel
       output budget at 250 ps, in ``make ci``
   * - 31
     - With the 625 ps setup missed and listed, ``--release`` and the
       hand-off's period bound fail, and the notes would announce a grade
       that is not signed off.
     - Release fault
     - If a target of the 1.6 GHz grade is still missed after three
       attempts, it stays in ``signoff/pending``, ``--release`` runs on the
       1.5 GHz configuration alone, the hand-off checks the SS model's
       minimum period against the measured one, and the README and
       integration notes say that the grade is not signed off, with its
       best period. Setup closed at 625 ps, and what stays open is the
       locked bench's ahb run, which cannot end at 625 ps, with the checks
       that need it. That takes the same course.
     - Runs ``022`` to ``024``, ``tb/pending``, ``make ahb-624``, the
       model check's bound on the ``clk`` minimum period
   * - 32
     - A 30 ps ``rst_n`` pulse between two ``clk`` edges just before an
       ``hclk`` edge, then a word write to X_TABLE[26]: the write ends with
       ERROR and takes effect. The core's ready level dips for four or five
       ``clk`` cycles, which the fabric half sees late or not at all, so it
       accepts the write and raises its request on the level from before
       the reset.
     - Functional fault
     - The core reset clears the fabric half's ready synchronizer at once,
       and releases it after the core's ready flop has been reset. A
       request needs that level, so none from before the reset is raised
       after it.
     - ``make reset-write`` at both periods and LANES 2, 4 and 8,
       ``make reset-write-netlist``, and ``make reset-write-selftest`` on
       release 3.0's fabric half, in ``make ci`` and ``make signoff``
   * - 33
     - With the ready level of row 32 cleared between ``hclk`` edges and
       read directly by the accept, hold, error and read data flops, a fall
       near an edge can reach some of them and not others, so a write in
       flight can end with OKAY and no effect.
     - Functional fault (race)
     - Only the request flop reads the cleared level. A second two-flop
       stage retimes it for every decision, and the raw fabric reset clears
       that stage, so the ``hresetn`` timing is unchanged.
     - Worked edge by edge in the specification, Resets. The races of a
       few picoseconds are not simulated, since the checks run without
       delays
   * - 34
     - ``rst_n`` falls about 100 ps before the core's write edge of a table
       write. The core reset clears the request synchronizer at once, so
       the enable of the entry's clock gate falls inside the gate's setup
       window, and the entry may be half written.
     - Functional fault, since release 1.0
     - None in this release. A write decided by one flop, with the index
       and data held, would mend it
     - Not covered. Listed in the integration notes, Open items
   * - 35
     - ``clk`` stops after the core has taken a request and before it
       acknowledges, ``hresetn`` pulses, and a new write of 0 to CONTROL
       is accepted. When ``clk`` runs again the core performs CONTROL with
       the old data word and commits.
     - Functional fault, since release 1.0
     - None in this release. The interface asks for ``clk`` to run during
       an access
     - Not covered. Listed in the integration notes, Open items
   * - 36
     - ``hresetn`` falls near an ``hclk`` edge during an access. Its
       asynchronous assertion reaches the accept, hold and error flops
       through different paths, so the access can end with OKAY and no
       effect, or with ``ahb_hresp`` high and ``ahb_hreadyout`` low for two
       cycles. Apart from the reset, a synchronizer that resolves an edge
       late takes the crossing past the six wait states that the interface
       gave.
     - Functional fault, since release 1.0, and a wrong figure
     - The reset race has no fix in this release. The interface gives four
       to eight wait states, four or five when every synchronizer resolves
       at its first edge
     - Not covered for the race. ``make ahb-wait-states`` measures the
       wait states with two-flop synchronizers and with a third stage in
       each, at both periods, in ``make ci``
