Runs
====

Each row is one run of the flow that decided something. The record of the
run is the file named in the first column. Slack is setup slack at the SS
corner with 5% OCV and 20 ps uncertainty, from the flow's own timing unless
the record says otherwise. Cells count standard cells without taps, and the
instance count adds taps and the twelve SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``001-first-synthesis``
     - synthesis
     - not timed
     -
     -
     -
     -
     - 74,461
     - 10,728
   * - ``002-first-placement``
     - placement
     - -45.5 (first pass -250)
     - -5,575 (first pass -53,928)
     - not run
     - 6% of the die over capacity (first pass 20%)
     - not routed
     - 80,949
     - 10,728 synthesized
   * - ``003-placement``
     - placement
     - -7.3
     - -15.3
     - not run
     - 6% of the die over capacity, peak 141%
     - not routed
     - 76,166
     - 10,460 synthesized
   * - ``004-tier-merge-and-routing``
     - detailed routing
     - +0.6
     - 0
     - +22.0 at SS, +6.6 at FF
     - 0 on every layer
     - 0 router violations
     - 84,359
     - 12,628
   * - ``005-first-signoff``
     - whole sign-off run
     - +1.7 (sign-off)
     - 0
     - +6.6 at FF, both modes
     - 0
     - 0 judged markers
     - 84,359
     - 12,628
   * - ``006-row-under-keep-out``
     - detailed routing, power and drop
     - +1.1 (flow)
     - 0
     - +8.1 at FF, both modes
     - 0
     - 0 router violations
     - not counted
     - not counted
   * - ``007-keep-out-at-die-corner``
     - whole sign-off run
     - +9.3 (sign-off)
     - 0
     - +8.1 at FF, both modes
     - 0
     - 0 judged markers
     - 84,465
     - 12,633
   * - ``008-accumulator-clock-advance``
     - detailed routing
     - +16.2 (flow)
     - 0
     - +8.5 at FF, both modes
     - 0
     - 0 router violations
     - 83,400
     - 12,577
   * - ``009-clean-signoff``
     - whole sign-off from a clean checkout
     - +18.0 (sign-off)
     - 0
     - +7.7 at FF (func), +5.6 at FF (shift)
     - 0
     - 0 judged markers
     - 83,400
     - 12,577
   * - ``010-release-1.0``
     - release: sign-off, release run and hand-off views
     - +18.0 (sign-off)
     - 0
     - +7.7 at FF (func), +5.6 at FF (shift)
     - 0
     - 0 judged markers
     - 83,400
     - 12,577
   * - ``011-eco-pending-clear``
     - functional ECO on release 1.0's routed database; whole sign-off run,
       which failed coverage and mutants on a bench being changed
     - +18.0 (sign-off)
     - 0
     - +7.7 at FF (func), +5.8 at FF (shift)
     - not run (incremental route)
     - 0 router violations
     - 83,399
     - 12,577
   * - ``012-release-1.1``
     - release: sign-off, release run and hand-off views of the ECO
     - +18.0 (sign-off)
     - 0
     - +7.7 at FF (func), +5.8 at FF (shift)
     - not run (incremental route)
     - 0 judged markers
     - 83,399
     - 12,577
   * - ``013-eco-form``
     - frozen tree and ECO rebuilt from the checkout alone, equal to
       releases 1.0 and 1.1; ECO configuration signed off without the bench
     - +18.0 (sign-off)
     - 0
     - +7.7 at FF (func), +5.8 at FF (shift)
     - not run (incremental route)
     - 0 judged markers
     - 83,399
     - 12,577
   * - ``014-release-1.2``
     - release from a shallow clone: sign-off of both configurations,
       release run of the ECO's and hand-off views
     - +18.0 (sign-off)
     - 0
     - +7.7 at FF (func), +5.8 at FF (shift)
     - not run (incremental route)
     - 0 judged markers
     - 83,399
     - 12,577
   * - ``015-fold-in-baseline``
     - release 1.2's delivered RTL folded into ``rtl/`` and laid out with
       release 1.0's flow; slack and power checks, power by unit
     - +23.8 (sign-off)
     - 0
     - +7.8 (sign-off)
     - not reported
     - 0 router violations
     - 82,082
     - 12,400
   * - ``016-first-gated-layout``
     - tables, line delays and y and z copies gated; whole sign-off run,
       which failed rtl, goals (die area) and record
     - +6.9 (sign-off)
     - 0
     - +9.2 (sign-off)
     - not reported
     - 0 router violations
     - 80,886
     - 12,363
   * - ``017-gated-design-closed``
     - release RTL with section and AHB gates; frozen outline, accumulator
       memories two levels early and port buffers kept; slack, power and
       electrical checks on the last of five layouts
     - +22.4 (sign-off)
     - 0
     - +9.0 (sign-off)
     - not reported
     - 0 router violations
     - 77,441
     - 12,095
   * - ``018-release-2.0``
     - release from a shallow clone: whole sign-off with ``--record``,
       project checks, release run and hand-off views
     - +22.4 (sign-off)
     - 0
     - +9.0 at FF (sign-off, both modes)
     - not reported
     - 0 judged markers
     - 77,441
     - 12,095
   * - ``019-timer-agreement``
     - release 2.0's routed database, no new layout: its diagnosed path and
       ten worst SS paths timed arc by arc in both timers, and the
       hand-off SPEF and models written again
     - +22.4 (sign-off's timer); +22.3 (router's, joint inputs off)
     - 0
     - not timed
     - not reported
     - not routed again
     - 77,441
     - 12,095
   * - ``020-release-2.1``
     - release from a shallow clone: whole sign-off with ``--record``,
       project checks and the proof of the tap copies, hand-off views with
       the model check at every corner, release run
     - +22.4 (sign-off)
     - 0
     - +9.0 at FF (sign-off, both modes)
     - not reported
     - 0 judged markers
     - 77,441
     - 12,095
   * - ``021-release-2.1-at-625ps``
     - release 2.1's routed database, no new layout: sign-off's timing
       checks at the 1.6 GHz grade's 625 ps, and its failing endpoints by
       unit and stage
     - -19.6 (sign-off)
     - -945.9 (sign-off, 169 endpoints)
     - +9.0 at FF (sign-off, both modes)
     - not reported
     - not routed again
     - 77,441
     - 12,095
   * - ``022-layout-at-625ps``
     - the layout built again at 625 ps with release 2.1's RTL and flow,
       and the data inputs buffered after placement; whole sign-off of the
       1.6 GHz configuration on the third of three layouts
     - +7.1 (sign-off)
     - 0
     - +8.7 at FF (sign-off, both modes)
     - not reported
     - 0 router violations
     - 78,337
     - 12,139
   * - ``023-spares-and-decaps``
     - spare cells placed before the logic and decaps before detailed
       routing; nine sign-off checks on the third of three layouts, and a
       fourth with the port buffers at their ports
     - +18.3 (sign-off); -8.8 (flow, fourth layout)
     - 0
     - +8.7 at FF (sign-off, both modes)
     - not reported
     - 0 router violations
     - 78,752 and 1,920 spare cells
     - 12,188
   * - ``024-release-3.0``
     - release from a shallow clone: whole sign-off of both grades with
       ``--record``, project checks at 625 ps, hand-off views with the model
       check under both grades, release run of the 1.5 GHz grade
     - +18.3 at 625 ps, +60.3 at 667 ps (sign-off)
     - 0
     - +8.7 at FF (sign-off, both modes)
     - not reported
     - 0 judged markers
     - 80,672 with 1,920 spare cells
     - 12,406
   * - ``025-release-3.1``
     - release from a shallow clone after the AHB reset mend: whole
       sign-off of both grades with ``--record``, project checks, hand-off
       views with the model check under both grades, release run of the
       1.5 GHz grade
     - +8.0 at 625 ps, +50.0 at 667 ps (sign-off)
     - 0
     - +8.5 at FF (sign-off, both modes)
     - not reported
     - 0 judged markers
     - 81,391 with 1,920 spare cells
     - 12,469
