Release 1.1
===========

Release 1.1 is commit ``013b131``, tagged ``v1.1``: release 1.0's routed
database with the ECO of run ``011-eco-pending-clear``, which clears
STATUS.PENDING at the edge of a section's first beat. On a clean checkout
of it, with an empty build folder, ``make signoff`` rebuilt release 1.0
from its commit, applied the ECO and ran the sign-off command with
``--record`` and the project's checks. Once its layout was written,
``signoff run signoff/saltpan_vrc.toml --release -j 4 --out
build/signoff-release`` ran beside it on the same build, and
``make handoff`` and ``make stage-report`` followed. The final DEF is byte
for byte that of run ``011`` and of the CI rehearsal, each built from an
empty folder.

Verdicts
--------

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 476 s
   PASS  drc          3 of 3 items passed, 4890 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS saltpan_vrc: 30 passed; not applicable: antenna, rebuilt, levels, faults

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS saltpan_vrc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: the command and the project checks passed

   handoff: PASS, every view in build/handoff read back
   stage-report: wrote build/handoff/stage_table.txt and build/handoff/fanout_table.txt

The first block is the release run (82 minutes, beside the other run). Its
record check read ``runs/signoff.csv`` after ``make signoff`` had rewritten
it; the whole run of ``011`` had compared the same figures with release
1.0's file and found each within its bound. The second is ``make signoff``
(107 minutes in all, the layout included), whose ``--record`` rewrote
``runs/signoff.csv``. Its project
checks passed on the final design: keep-out clear and 67.7% utilization on
the final DEF, 16 chains of 963 or 964 flops balanced within one, fanout 20
sinks, stage spread 109.4 ps on the sign-off SPEF, SLVT 18.92% of 83,399
cells, latency exactly 23 at every level (1,808 writes matched on each of
two seeds), and the four-state check. The hand-off took 11 minutes and the
stage report one.

The frozen check compared the final layout with release 1.0's final DEF:

.. code-block:: text

   pass placement: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass listed: 0 frozen.except names that match no change
   cells_added 0, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 11

The eleven rerouted nets are the ten that the ECO routed again and the
removed flop's output net. The equivalence check proved all 15,436
registers' next states and 133 outputs equal to the resynthesized RTL, and
the RTL check passed its seven items against the new RTL.

Figures against release 1.0
---------------------------

The record check of ``make signoff`` compares with the file that it
rewrites, so the table compares the recorded figures with those of release
1.0 (run ``010``). None moved by more than the record's 2% (for a slack, 2%
of the period, 13.3 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Why it moved
   * - Setup, func, SS / TT / FF
     - +18.0 / +122.8 / +168.7 ps
     - +18.0 / +122.8 / +169.1 ps
     - FF: the same worst path as release 1.0 (``vox_valid`` to
       ``q_position[1]``), 0.3 ps better; the cause was not traced
   * - Hold, func, SS / TT / FF
     - +19.1 / +15.6 / +7.7 ps
     - +19.1 / +15.6 / +7.7 ps
     -
   * - Hold, shift, SS / TT / FF
     - +19.1 / +11.8 / +5.6 ps
     - +19.1 / +11.9 / +5.8 ps
     - FF: the same worst path as release 1.0 (``ahb_hwdata[0]`` to
       ``request_data[0]``), 0.2 ps better; the cause was not traced
   * - Drop VDD / VSS (estimate)
     - 1.14% / 1.09%
     - 1.14% / 1.09%
     -
   * - Power on the workload at TT (estimate)
     - 101.5 mW
     - 101.5 mW
     -
   * - Cells, cell area
     - 83,400, 12,577.3 um2
     - 83,399, 12,576.9 um2
     - One flop removed
   * - Synthesized cells of the RTL
     - 70,165
     - 69,861 (-0.43%)
     - The RTL's own synthesis, not the layout: synthesis of the changed RTL
       restructured some logic. The layout keeps release 1.0's cells
   * - Timed endpoints
     - 80,005
     - 80,000
     - The removed flop's endpoints
   * - Wire length
     - 557,703 um
     - 557,843 um (+0.03%)
     - The four exchanged scan inputs
   * - Mutants, coverage
     - 29/30, 19/20, 100% of 632 lines and 255 branches
     - 29/30, 19/20, 100% of 631 lines and 255 branches
     - The first-beat flag's line left the RTL
   * - Clock skew, port skew, clock slew
     - 20.9 ps, 11.7 ps, 39.5 ps
     - 20.9 ps, 11.6 ps, 39.5 ps
     -

Hand-off views
--------------

Each view was read back in a session of its own:

.. code-block:: text

   Handoff: gds: 12 SRAM instances on their placements
   Handoff: lef: 291 pins match the database, supplies on M9, keep-out clear on M1 to M7
   Handoff: netlist: 83411 instances linked, the database gives 83411
   Handoff: netlist: 516609 instances linked, the database gives 516609
   Handoff: spef: 667 unannotated drivers, 667 of them without loads
   Handoff: liberty: 289 pins, arcs: hold 112 setup 130 {Reg Clk to Q} 298 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2

Compared byte for byte with the views of run ``010``, the LEF abstract and
both SDC files are unchanged. The GDS, both netlists, the three SPEF files
and the three Liberty models changed. In the Liberty models the largest
change is ``vox_valid``'s setup arc at SS, up to 2.9 ps, since that input now
also reaches PENDING; every other arc moved by at most 0.2 ps and the area
by 0.36 um2.

The stage table (hand-off SPEF at SS) is that of release 1.0 to the tenth of
a picosecond: worst slack 16.2 ps, spread 105.7 ps, no failing endpoint. The
largest datapath fanout is 20 sinks.

.. image:: images/012-routed.png

The picture is the final DEF of this run.

Not run
-------

The hand-off views were read back by the project's checks, not loaded into
a chip-level flow. Test patterns for the new chains were not generated. The
SRAM timing, power and layout rest on the kit's abstract memory.
