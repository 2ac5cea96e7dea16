Keep-out at the die corner
==========================

The specification places the keep-out at the north-east corner of the
outline, the die, with a side of one fifth of its height. Runs 004 to 006
had it at the core's corner with a fifth of the core height (34.56 um), so
the 2.16 um north margin and the 3.24 um east margin inside the required
square were neither blocked nor checked. The floorplan now sizes the square
from the die (35.424 um, 656 sites) and anchors it at the die's corner, and
the placement blockage and the M1 to M7 obstructions cover it to the die's
edges. The die and core are unchanged.

The south edge now lies at y = 141.696 um, inside the row from 141.48 to
141.75 um. The grid keeps that row's VSS rail whole and ends its VDD rail
0.018 um short of the keep-out's west edge, so no cell draws current from a
cut rail and the empty row of run 006 was dropped. The layout was rebuilt
from synthesis at this commit state (``make finish``, 8 threads).

.. code-block:: text

   Floorplan: logic share 42848.1 um2, keep-out 35.424 um square, 1070.6 um2 of it over the core
   Keep-out: 35.424 um square at (230.256 141.696)
   VSS M1 y=141480 x 97146..262440
   VDD M1 y=141750 x 97146..230238

The floorplan check tests the whole square on the placed and on the final
DEF, including signal wires shape by shape, and failed on a DEF with one M5
shape in the east margin strip (``make checks-selftest``):

.. code-block:: text

   Keep-out
     side 35.424 um, from (230.256 141.696) to the die corner
     ok    a placement blockage covers the keep-out
     FAIL  no M1 to M7 shape in the keep-out (1 found)

Whole sign-off run
------------------

The sign-off command ran whole on this layout (``build/signoff-disc``, four
cores, 76 minutes, without ``--record``). Every check passed except the
record, which was listed as open in ``signoff/pending`` because
``runs/signoff.csv`` held only placement figures.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4550 s
   PASS  mutants      2 of 2 items passed, 4561 s
   OPEN  record       4 of 5 items passed, 0 s
   SIGNOFF OPEN saltpan_vrc (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

   slack  pass  setup/func/SS: 0.009346 ns (at least 0), g_accum[0].u_accum_channel.u_accum_1.u_ram/rd_out[57] to g_lane[2].u_lane_comp.product_high_s22[17]$_DFF_P_/D
   slack  pass  hold/func/FF: 0.008142 ns (at least 0), u_pos_weight_gen.x_tap_copy[11]$_DFF_P_/QN to u_pos_weight_gen.x_tap_copy[8]$_DFF_P_/SI
   ir     pass  drop/VDD: 1.1969 % (at most 3), 8.38 mV at clkbuf_2_0__f_clk (97.74, 95.31)
   ir     pass  drop/VSS: 1.1544 % (at most 3), 8.08 mV at clkbuf_2_0__f_clk (97.74, 95.04)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005 / 006
     - This run
   * - Setup, func, SS / TT / FF
     - +1.7 / +110.1 / +167.9 ps
     - +9.3 / +112.4 / +167.5 ps
   * - Hold, func and shift, SS / TT / FF
     - +22.7 / +12.9 / +6.6 ps
     - +21.1 / +15.8 / +8.1 ps
   * - Setup, shift, SS
     - +7,177 ps
     - +7,457 ps
   * - Drop VDD / VSS
     - 1.14% / 1.13% (006)
     - 1.20% / 1.15%
   * - Router violations, supply markers at the obstruction
     - 0, 2 excluded
     - 0, 0
   * - Port skew at SS, clock slew at TT
     - 12.1 ps, 38.6 ps
     - 7.1 ps, 39.4 ps
   * - Standard cells, cell area
     - 84,359, 12,628 um2
     - 84,465, 12,633 um2
   * - Power on the workload (TT, estimate)
     - 101.9 mW (006)
     - 101.5 mW
   * - Stage spread on the routed SPEF
     - 130.5 ps
     - 100.4 ps
   * - Mutants, coverage
     - 29/30, 19/20, 100%
     - 29/30, 19/20, 100% of 632 lines and 255 branches

The drop and power figures rest on the abstract SRAM models and are
estimates. The worst routed paths of this layout led to
``008-accumulator-clock-advance``.
