Release 1.2
===========

Release 1.2 is commit ``f67b849``: the layout and function of release 1.1,
with the ECO in its own form (run ``013-eco-form``). From
``git clone --depth 1`` of that commit, with no older commit present and an
empty build folder, ``make signoff`` built the frozen design and the ECO to
GDS, ran the sign-off command with ``--record`` on the ECO's configuration,
the project's checks on the delivered design, and the command with
``--record`` on the frozen design's configuration. ``make handoff`` and
``make stage-report`` ran on the same build once the ECO's layout was
written, and
``signoff run signoff/saltpan_vrc_eco.toml --release -j 4 --out
build/signoff-release`` ran once the ECO's record was written.

Final DEFs
----------

.. list-table::
   :header-rows: 1

   * - Layout
     - MD5 of the final DEF
     - Equal to
   * - Frozen design, ``build/saltpan_vrc/final.def``
     - ``026172964c1383b6ed1eed990ebee726``
     - Release 1.0 (run ``010``)
   * - ECO, ``build/eco/final.def``
     - ``4e8afe30552020d932c56f1ef21e4d82``
     - Release 1.1 (run ``012``)

Verdicts
--------

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 447 s
   PASS  equiv        6 of 6 items passed, 1061 s
   PASS  slack        48 of 48 items passed, 1494 s
   PASS  rtl          7 of 7 items passed, 1860 s
   PASS  bench        16 of 16 items passed, 2121 s
   PASS  gatesim      24 of 24 items passed, 3067 s
   PASS  drc          3 of 3 items passed, 4080 s
   PASS  mutants      2 of 2 items passed, 4116 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS saltpan_vrc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS saltpan_vrc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS saltpan_vrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command and the project checks passed

   handoff: PASS, every view in /work/rel12/main/build/handoff read back
   stage-report: wrote /work/rel12/main/build/handoff/stage_table.txt and /work/rel12/main/build/handoff/fanout_table.txt

The first block is the release run of the ECO's configuration (69 minutes,
beside the frozen design's run). Its record check compared with the rows
that ``make signoff`` had just written for ``saltpan_vrc_eco``, the first
rows of that name. The second block is ``make signoff`` (162 minutes in all:
the two layouts, the ECO's run, the project checks and the frozen design's
run one after the other). Its ``--record`` runs rewrote
``runs/signoff.csv``, which now holds rows for both names.

The ECO's frozen check, against the frozen tree's final DEF with
placement, pins, pin order and outline kept and only the first-beat flag
excepted, gave cells_added 0, cells_removed 1, cells_resized 0,
cells_moved 0 and nets_rerouted 11, and the ECO's four goals (at most 0,
0, 1 and 12) passed with the locked throughput goal and the two others of
the limits. The equivalence check compared the ECO's final netlist with the
synthesis of the patched copy, and the RTL check with the patched RTL.

The project checks of ``make signoff`` passed on the delivered design: keep-out
clear and 67.7% utilization on the ECO's final DEF, 16 chains of 963 or 964
flops (15,414) balanced within one and each shifting, fanout 20 sinks,
stage spread 109.4 ps on the sign-off SPEF at SS, SLVT 18.92% of 83,399
cells, latency exactly 23 at every level on the final netlist (1,808 writes
matched on each of two seeds), and the four-state check on the patched RTL.

Figures
-------

The recorded figures of the two configurations are those of the releases
they rebuild. Every figure of the ECO's rows equals release 1.1's row
before this run, and every figure of the frozen design's rows equals
release 1.0's (run ``010``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design (``saltpan_vrc``)
     - ECO (``saltpan_vrc_eco``)
   * - Setup, worst of both modes and corners
     - +18.0 ps
     - +18.0 ps
   * - Hold, worst (shift at FF)
     - +5.6 ps
     - +5.8 ps
   * - Cell area, timed endpoints
     - 12,577.3 um2, 80,005
     - 12,576.9 um2, 80,000
   * - Synthesized cells of the RTL
     - 70,165
     - 69,861
   * - Wire length
     - 557,703 um
     - 557,843 um
   * - Power on the workload at TT (estimate)
     - 101.469 mW
     - 101.469 mW


Hand-off views
--------------

``make handoff`` wrote every view from the ECO's final database and read
each one back (11.7 minutes with the stage report):

.. code-block:: text

   Handoff: gds: 12 SRAM instances on their placements
   Handoff: lef: 291 pins match the database, supplies on M9, keep-out clear on M1 to M7
   Handoff: netlist: 83411 instances linked, the database gives 83411
   Handoff: liberty: 289 pins, arcs: hold 112 setup 130 {Reg Clk to Q} 298 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
   handoff: PASS, every view in /work/rel12/main/build/handoff read back

Compared with release 1.1's views (run ``012``), the LEF abstract, both
netlists, the three SPEF files, the three Liberty models, both SDC files,
the stage table and the fanout table are byte for byte the same, and the
merged GDS is the same apart from the write dates in its headers
(``scripts/compare_gds.py``). No view differs, so there is nothing to
explain. The LEF was byte for byte release 1.0's in run ``012``, and the
frozen check found no change of pins or pin order against the frozen
layout, which is release 1.0's, so the abstract and the pin placement are
release 1.0's.

Power at TT
-----------

The release run's power check ran at TT on the ``workload`` run's activity
(signoff's ``[power]`` corner and workload). ``make power-split
POWER_RUN=build/signoff-release`` (``scripts/power_split.py``) summed its
per-instance table by group and checked the sums against the run's
figures. Every figure is an estimate: the SRAMs are the kit's abstract
model, and the activity comes from a run without cell delays, so glitch
power is left out.

.. code-block:: text

   Group                      Instances  Internal mW  Switching mW  Leakage mW  Total mW
   SRAM models                       12       13.128         0.145      1.5468    14.820
   Standard cells, LVT           452814       30.321        13.186      0.0847    43.593
   Standard cells, SLVT           63783        4.608         2.272      0.1755     7.056
   SRAM static estimate                                                           36.000
   Total                         516609       48.057        15.604      1.8071   101.469
   POWER SPLIT PASS

.. list-table::
   :header-rows: 1

   * - Part
     - mW
     - Share of 101.47 mW
   * - Internal power
     - 48.06
     - 47.4%
   * - Switching power
     - 15.60
     - 15.4%
   * - Leakage power
     - 1.81
     - 1.8%
   * - SRAM static estimate (12 x 3 mW, ``[power] macro_mw``)
     - 36.00
     - 35.5%

The SRAM models account for 14.82 mW of the cells' 65.47 mW and 1.55 of
the 1.81 mW of leakage. Among the standard cells, which include the taps,
fillers and decaps, the 63,783 SLVT instances leak 0.176 mW and the
452,814 LVT instances 0.085 mW, so the SLVT cells give two thirds of the
standard-cell leakage. No RVT cell is used. At TT the internal power of the
LVT cells (30.3 mW, the clock tree and the flops among them) is the
largest part that the design controls; the 36 mW of the SRAM estimate is
the configuration's static figure for the drop analysis and is not a
measurement.

Not run
-------

- The picture of the layout is run ``012``'s, since the final DEF is the
  same file.
- Test patterns for the scan chains were not generated.
- The SECTIONS wrap runs outside sign-off only (run ``013``), so it is not
  checked on the netlists or against mutants.
- A fault check of ``scripts/power_split.py`` on a bad input was run once:
  a table cut to its first 1,000 rows failed with ``the instances give
  0.000 mW of internal_power_mw, the run 48.057``.
