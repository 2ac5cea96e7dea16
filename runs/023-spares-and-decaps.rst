Spare cells and decaps
======================

This run adds spare cells for metal-only ECOs and decap cells to the layout
of the 1.6 GHz grade (625 ps), and keeps timing, routing, scan and
equivalence where they were. The rules are described in the integration
guide. Three layouts were built after a reference build of the unchanged
flow, each from the floorplan on.

Changes
-------

``flow/spares.tcl``, sourced at the end of ``flow/tapcell.tcl``, places 96
groups of 20 fixed cells on a 21.6 um grid before the logic is placed. It
stops when a spare input is left open (FLW-0975) or when a point of the core
outside the keep-out lies more than 28.8 um from a group (FLW-0974).
``flow/decaps.tcl`` (``PRE_DETAIL_ROUTE_TCL``) fills two thirds of the free
sites at most in windows around the clock-tree roots and clock gates, in
strips along the memories' pin edges and in the densest lane bins, after the
global-route repair. ``flow/route_repair.tcl`` records every decap before the
post-route repair and stops with FLW-0952 if one has moved or gone. The stage
netlist leaves the decaps out, as it does the taps and fillers, and the
slack reports count spare cells and decaps apart from the logic.

.. code-block:: text

   Spare cells: 96 groups of 20 cells, 4.212 x 0.540 um each
   Spare cells: every point of the core outside the keep-out lies within 28.46 um of a group (worst at 3.24 2.16, bound 28.80 um)
   Decaps: 121 lane bins, 16 taken, density 0.67 to 0.75
   Decaps: clock       173627 sites in the regions,   63243 free,   34438 filled (54% of the free sites)
   Decaps: memory      108344 sites in the regions,   69938 free,   42684 filled (61% of the free sites)
   Decaps: arithmetic  128000 sites in the regions,   33179 free,   15730 filled (47% of the free sites)
   Route repair: all 10168 decaps in place

Layouts
-------

The first layout left the spare flops' clock pins open, because the kit's
LEF gives CLK the use CLOCK and the script tied only SIGNAL pins. It also
showed that the scan check cannot read a netlist with decaps (it has no
model for them) and that the simulator refuses a tie instance named like
its net. The second layout renamed the tie nets to ``spare_gII_JJ_high`` and
``_low``. Its sign-off run failed ``structure`` (192 undriven clock pins) and
``constrained`` (192 register clock pins with no clock in either mode). The
third layout hangs the spare flops on ``clk`` and is the final one. A
fourth build after changes to comments and messages alone gave a final DEF
byte for byte equal to the third's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Reference (no spares or decaps)
     - Layout 1
     - Layout 2
     - Layout 3
   * - Setup at SS, flow
     - +8.2 ps
     - +12.8 ps
     - +12.8 ps
     - +15.8 ps
   * - Hold at SS / FF, flow
     - +24.7 / +7.8 ps
     - +21.9 / +9.2 ps
     - +21.9 / +9.2 ps
     - +23.9 / +9.2 ps
   * - Setup / hold, sign-off
     - not run
     - +16.8 / +9.0 ps
     - +16.8 / +9.0 ps
     - +18.3 / +8.7 ps
   * - Logic cells, area
     - 78,836, 12,206.5 um2
     - 78,076, 12,137.8 um2
     - 78,076, 12,137.8 um2
     - 78,752, 12,188.1 um2
   * - Spare cells, decaps
     - 0, 0
     - 1,920, 10,498
     - 1,920, 10,498
     - 1,920, 10,168
   * - Post-route repair: hold buffers, resized cells, nets routed again
     - 472, 451, 1,655
     - 454, 331, 1,333
     - 454, 331, 1,333
     - 491, 355, 1,511
   * - ``clk`` tree after building (flow): latency, skew
     - 307.4 to 322.1 ps, 14.7 ps
     - 310.9 to 328.3 ps, 17.5 ps
     - 310.9 to 328.3 ps, 17.5 ps
     - 283.2 to 309.2 ps, 26.1 ps
   * - ``clk`` at sign-off: skew, slew
     - not run
     - not run
     - 25.0 ps, 36.0 ps
     - 32.7 ps, 44.5 ps
   * - Router violations
     - 0
     - 0
     - 0
     - 0

In layouts 1 and 2 the spare cells are counted in the logic figures, since
the reports did not yet separate them. The logic cells are the reported
count less the 1,920 spare cells. The 192 spare flops on the tree raised
sign-off's clock skew by 7.7 ps and its clock slew by 8.5 ps, within the
limits.

Results
-------

On layout 3 the sign-off run of structure, crossings, equiv, placement,
routing, slack, electrical, clocks and constrained passed every item (9 of
9 checks). The floorplan and keep-out check passed (utilization 67.3%),
the scan check shifted through 16 chains of 963 and 964 flops, the final
netlist was proved equal to the RTL, and the latency check matched all
1,808 accumulator writes on the final netlist.

.. list-table::
   :header-rows: 1

   * - Decap
     - Count
     - Capacitance each
     - Leakage each at TT
   * - ``DECAPx10_ASAP7_75t_L``
     - 650
     - 4.017 fF
     - 22.4 pW
   * - ``DECAPx6_ASAP7_75t_L``
     - 2,857
     - 2.410 fF
     - 13.6 pW
   * - ``DECAPx4_ASAP7_75t_L``
     - 1,267
     - 1.607 fF
     - 9.0 pW
   * - ``DECAPx2_ASAP7_75t_L``
     - 2,154
     - 0.803 fF
     - 4.5 pW
   * - ``DECAPx1_ASAP7_75t_L``
     - 3,240
     - 0.402 fF
     - 2.3 pW
   * - Total
     - 10,168
     - 14.6 pF
     - 82 nW

The kit's Liberty has no decap cell and its LEF no capacitance, so the
figures come from ``make decap-figures``, which simulates each master's
transistors from the kit's netlist in ngspice (TT, 0.7 V, 25 C). Both
transistors of the cross-coupled pair are on with no drain-source voltage,
so the leakage is the model's gate current alone.

Each new check was seen to fail once on a faulty input, in scratch sessions
outside the flow: FLW-0974 with a bound of 25.2 um (a group stood
28.46 um away), FLW-0975 with the old rule that skipped CLOCK pins (192
open inputs), and FLW-0952 on layout 3's routed database with one decap
shifted a site east inside the repair's own legalization:

.. code-block:: text

   Route repair: 10168 decaps recorded
   Fault: decap_memory_1 moved from 22140 2430 to 22194 2430, still FIRM, legal, after 2 tries
   [ERROR FLW-0952] The repair moved or removed 1 decaps: {decap_memory_1 from 22140 2430 MX FIRM to 22194 2430 MX FIRM}

A decap made movable (PLACED) and legalized back onto its own spot failed
the check as well, on its placement status.

The picture shows the spare groups in green and the decaps in purple.

.. image:: images/023-spares-decaps.png

Sign-off's power check on layout 3 gave 90.94 mW on the workload at TT and
625 ps. Of that, the 192 spare flops draw 0.376 mW in their clock pins and
the other spare cells 2.6 uW of leakage. The decaps count for nothing there,
since they have no Liberty. The reference build had no power run, so the
share of the clock tree's own growth is not known.

Not run on this layout: IR drop, DRC, LVS, antenna, goals and the rest of
the whole sign-off, the lockstep, four-state and property checks, and the
hand-off views. The reference build had no sign-off run.

Port buffers at their ports
---------------------------

Layouts 1 to 3 were built with the first form of the port buffering after
placement (run ``022``, attempt 2), where the repair places each new input
buffer near its loads. The same flow with each buffer placed at its port
(run ``022``, attempt 3) was built once more with the spare cells and
decaps:

.. code-block:: text

   Route repair: slow -max worst slack 13.0 ps
   ...
   slow setup worst_slack -8.8
   slow setup total_negative_slack -30.1

The post-route repair's hold buffers and the rerouting took setup from
+13.0 ps to -8.8 ps at the slow corner, on a few lane endpoints that are
not near the ports. The two forms differ only in where eleven buffers
stand, and neither changes a check: the nine ``vox_data`` inputs that the
repair buffers near their loads then have long nets from the west edge, as
every ``vox_data`` input had in release 2.1. The difference in slack is the
flow's spread between two near layouts, not a gain that either form was
designed for. The form of layouts 1 to 3 is kept, and layout 3 is the
layout of release 3.0's candidate.
