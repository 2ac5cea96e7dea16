Empty row under the keep-out
============================

Run ``005-first-signoff`` found 3.15% of static drop on VSS, all of it on
the last row under the keep-out east of x 220 um. The keep-out's south edge
lies on a VSS follow-pin rail (y 140.40 um), which the grid generator cuts
where it meets the keep-out's M1 and M2 blockage, so the cells of that row
drew their ground current up to 34 um along their own M1 pins.

The floorplan now puts a placement blockage one row high under the
keep-out, so no cell in that row draws current. The row costs 9.3 um2 of
placement area. The layout was rebuilt from the floorplan with no other
change (``build/irtry``), and the sign-off command's power and drop checks
ran on it.

.. code-block:: text

   PASS  power        4 of 4 items passed
   pass drop/VDD 1.139 % (at most 3), 7.97 mV at clkbuf_2_0__f_clk (97.74, 64.53)
   pass drop/VSS 1.1321 % (at most 3), 7.92 mV at output625 (262.17, 10.8)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - This run
   * - Drop VDD / VSS
     - 1.06% / 3.15%
     - 1.14% / 1.13%
   * - Power on the workload
     - 101.3 mW
     - 101.9 mW
   * - Setup at SS (flow)
     - +0.6 ps
     - +1.1 ps
   * - Hold at FF (flow), both modes
     - +6.6 ps
     - +8.1 ps
   * - Router violations
     - 0
     - 0

The whole sign-off run has not been repeated on this layout. Only power
and drop were run, and the timing figures of this run are the flow's own.
