Release 3.0
===========

Release 3.0 is commit ``0bc6ed8``: release 2.1's RTL in a new layout built at
625 ps (runs ``021`` to ``023``), with spare cells and decaps, which serves
the 1.5 GHz grade and the 1.6 GHz grade. From ``git clone --depth 1`` of
that commit, with an empty build folder, ``make signoff`` built the layout
to GDS, ran the sign-off command with ``--record`` on both configurations
side by side and ran the project's checks at 625 ps. A second clone of the
same commit rebuilt the final DEF byte for byte (MD5
``fc5de98e8e87efc4e2876b081da74767``, run ``023``'s third layout), and ran
``make handoff``, ``make stage-report`` and ``make checks-selftest``.
``signoff run signoff/saltpan_vrc.toml --release -j 4 --out
build/signoff-release`` ran in the first clone once ``make signoff`` had
written the record (30.4 minutes). A CI rehearsal from a third clone
rebuilt the DEF too.

A first release run in the second clone, before the record was written,
passed every check but ``record``, which compared the new layout's figures
with release 2.1's rows (setup slack 0.060 against 0.022 ns, cell area
12,406 against 12,095 um2, synthesized cells 60,976 against 59,499,
excepted endpoints 5,996 against 5,990).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS saltpan_vrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN saltpan_vrc_1g6 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
     not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS saltpan_vrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 1.5 GHz configuration signs off. The 1.6 GHz configuration passes
every check but the rows of ``tb/pending``: the locked bench's ``ahb`` run
at 625 ps, its gate simulations on both netlists, and the coverage and
mutant checks, which stop when a run fails with no mutant on. At 625 ps the
bench's 2.5 ns ``hclk`` is exactly four core periods, and the run waits
for an ``hclk`` edge in the middle of a ``clk`` cycle that never comes. The
same run passed at 624 ps on the RTL and on the final netlist (``make
ahb-624``), and at 667 ps in the 1.5 GHz configuration, whose coverage and
mutant checks passed. The 1.6 GHz grade is therefore not signed off, and
``--release`` ran on ``signoff/saltpan_vrc.toml`` alone. The bench and its
clocks are locked, and the project cannot change them.

Both grades
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5 GHz (667 ps)
     - 1.6 GHz (625 ps)
     - Release 2.1 (667 ps)
   * - Setup, ``func``, SS / TT / FF (ps)
     - +60.3 / +138.6 / +176.3
     - +18.3 / +96.6 / +134.3
     - +22.4 / +123.4 / +175.8
   * - Setup, ``shift``, SS (ps)
     - +7,121.5
     - +7,121.5
     - +7,075
   * - Hold, both modes, SS / TT / FF (ps)
     - +24.6 / +15.0 / +8.7
     - +24.6 / +15.0 / +8.7
     - +23.6 / +15.6 / +9.0
   * - Power on the workload at TT (mW)
     - 88.00
     - 90.94
     - 87.86
   * - Internal, switching, leakage (mW)
     - 37.15, 12.98, 1.87
     - 39.33, 13.74, 1.87
     - 
   * - Clock, sequential, combinational, SRAM models with the 36 mW
       static estimate (mW)
     - 8.03, 18.55, 10.60, 50.81
     - 8.54, 19.68, 11.18, 51.55
     - 
   * - Static IR drop
     - 1.28%
     - 1.36%
     - 0.86%
   * - Clock latency, skew, port skew (ps)
     - 266.8, 32.7, 18.0
     - 266.8, 32.7, 18.0
     - 290.5, 21.9, 12.7

The bench, gate simulation and power workload ran at 0.667 ns in the
1.5 GHz configuration (``design.json``) and at 0.625 ns in the 1.6 GHz
configuration (``designs/saltpan_vrc_1g6.json``). Hold and the clock figures
do not depend on the period. Power at 625 ps is
3.1 mW below the 95 mW goal, and 0.6 mW below the 91.5 mW that the faster
clock alone was estimated to give from release 2.1 (the specification,
Speed grades).

Power by cell class, from ``scripts/power_units.tcl`` on each sign-off run
(mW; total of internal, switching and leakage):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - 667 ps
     - 625 ps
   * - Clock buffers
     - 930
     - 7.802
     - 8.295
   * - Clock gates
     - 225
     - 0.226
     - 0.241
   * - Flops
     - 15,426
     - 18.200
     - 19.304
   * - Other logic
     - 62,171
     - 10.600
     - 11.174
   * - Spare flops
     - 192
     - 0.353
     - 0.376
   * - Spare logic and tie cells
     - 1,728
     - 0.003
     - 0.003
   * - SRAM models
     - 12
     - 14.813
     - 15.547
   * - SRAM static estimate
     - 
     - 36.000
     - 36.000

The spare flops draw power in their clock pins alone, and the spare gates
and tie cells leak. The decaps have no Liberty and count for nothing in
sign-off's power; ``make decap-figures`` gives their 14.6 pF and 82 nW of
leakage at TT (run ``023``). By unit the spare cells take 0.65 mW at
667 ps and 0.69 mW at 625 ps, with their share of the clock buffers.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 3.0
     - Release 2.1
   * - Logic, clock tree excluded
     - 77,597
     - 75,614
   * - Clock tree: buffers and gates
     - 1,155 (930 and 225)
     - 1,827 (1,602 and 225)
   * - Spare cells
     - 1,920
     - 0
   * - Placed cells, as sign-off counts them
     - 80,672
     - 77,441
   * - Decaps
     - 10,168
     - 0
   * - Fillers
     - 387,485
     - 442,752
   * - Taps
     - 6,283
     - 6,283
   * - SRAMs
     - 12
     - 12

Synthesis at 625 ps gives 60,976 cells (59,499 at 667 ps for release 2.1).

Project checks
--------------

The project checks of ``make signoff`` passed on the final design at
625 ps: the keep-out clear on the final DEF, the two grades' constraints
equal but for the period (and the comparison failing on a copy with the
pixel budget at 250 ps), 16 chains of 963 or 964 flops each shifting,
fanout at most 18 sinks, stage spread 68.4 ps with a worst stage slack of
21.1 ps on sign-off's SS SPEF (limit 125 ps), SLVT 26.19% of 80,672 cells,
latency exactly 23 on the final netlist (1,808 writes matched), the
``ahb`` run at 624 ps on the RTL and the final netlist and its failure at
625 ps on the RTL, the four-state check, the lockstep check against release
1.2's RTL, the proof of the tap copies (rtl_y and rtl_z PROVED) and the
proof against release 1.2 with the copies ungated (EQUIVALENT, exit 0).
``make signoff`` took 57.6 minutes, beside the CI rehearsal, ``make
handoff`` and the release run. Its ``--record`` runs wrote the rows of both
configurations into ``runs/signoff.csv``: the 1.5 GHz grade's with the new
layout's figures, the 1.6 GHz grade's for the first time.

Hand-off
--------

``make handoff`` passed in 844 s: every view was written and read back, and
the model check passed at SS, TT and FF under both grades' constraints.
The models' ``clk`` minimum period is 604.1 ps at SS, 514.2 ps at TT and
466.9 ps at FF (``hclk`` 458.1, 325.8 and 255.2 ps), under both 625 and
667 ps. The largest model difference is -10.1 ps at SS, on
``vox_data[16]``, within the 15 ps of the long input nets. The LEF
abstract is byte for byte release 2.1's. The integration notes (Changes in
release 3.0) compare the models with release 2.1's arc by arc. ``make
stage-report`` wrote the table of the arithmetic stages at SS (worst stage
+21.1 ps, spread 68.4 ps), and ``make checks-selftest``, after ``make
placed-checks``, saw each of its 15 checks fail on its faulty input, the
new bound on the model's ``clk`` minimum period among them.

Not run
-------

``--release`` was not run on the 1.6 GHz configuration, which holds open
rows and would fail.
