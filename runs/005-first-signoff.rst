First whole sign-off run
========================

The sign-off command ran whole, in both modes and at the SS, TT and FF
corners, on the routed design of ``004-tier-merge-and-routing`` (final DEF
and GDS of the flow, RTL of commit ``b87884c``). It took 67 minutes with
four cores. The verdict was SIGNOFF FAIL, with 26 checks passed and three
failed.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input":
           ahb_htrans[0], ahb_hwdata[27], ahb_hwdata[28], ahb_hwdata[29], ahb_hwdata[30] and 1 more
   FAIL  ir           1 of 2 items passed
           pass drop/VDD 1.0576 % (at most 3), 7.4 mV at u_pixel_out.entry_data[0][64] (261.441, 28.89)
           fail drop/VSS 3.1487 % (at most 3), 22 mV at hold24418 (257.877, 140.4)
   ERROR record       runs/signoff.csv has no row for saltpan_vrc
   SIGNOFF FAIL saltpan_vrc (not signed off): 26 passed; failed: structure, ir, record

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +1.7 / +110.1 / +167.9 ps
   * - Hold slack, func and shift, SS / TT / FF
     - +22.7 / +12.9 / +6.6 ps
   * - Setup slack, shift, SS
     - +7,177 ps
   * - Clock skew, port skew, clock slew
     - 22.1 ps, 12.1 ps, 38.6 ps
   * - Clock latency at SS
     - 290 ps
   * - Router violations, DRC (judged rules), LVS
     - 0, 0, clean
   * - Placed cells, cell area, utilization
     - 84,359, 12,628 um2, 71.1%
   * - Synthesized cells
     - 70,165
   * - Power on the workload (TT)
     - 101.3 mW, of which 50.8 mW is the SRAMs' estimate
   * - Static drop VDD / VSS
     - 1.06% / 3.15%
   * - Mutants
     - 29 of 30 and 19 of 20 caught
   * - Coverage
     - 100% of lines and branches, one arm excluded
   * - Throughput ratio
     - 1.0 (``FIGURE slice_cycles 1024`` at four lanes)

The power figure rests on the abstract SRAM model (3 mW each for the drop
analysis, typical Liberty only), so it is an estimate.

Causes and fixes
----------------

The slave uses only ``ahb_htrans[1]``, because it answers IDLE and BUSY
alike and NONSEQ and SEQ alike, and no register field lies above bit 26.
Those six inputs are now listed as unread with that reason, and a run of
``structure`` alone then passed (7 of 7 items).

The drop on VSS lies along one row, the last one under the keep-out, from
x 220 um to the east edge. The keep-out's south edge falls exactly on a VSS
follow-pin rail at y 140.40 um, and the grid generator cuts that rail where
it meets the keep-out's M1 and M2 blockage, at x 227.86 um. East of that
point the row's VSS pins are joined only through the cells' own M1 shapes,
so the current runs up to 34 um along them. The VDD side does not share the
fault. The fix belongs in the power grid: keep a VSS rail just outside the
keep-out for that row, or strap the row from the M5 straps that end there.
It stands open in ``signoff/pending``.

The record check needs a row of main figures in ``runs/signoff.csv``. An
``--only placement --record`` run has written the area figures; the rest are
recorded at the next whole run.

What was not run: the whole run has not been repeated after these changes,
and no ``[[fault]]`` of the project's own is listed.
