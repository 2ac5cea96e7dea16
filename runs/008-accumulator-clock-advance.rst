Accumulator memories clocked a level earlier
============================================

The layout with the keep-out at the die corner (``007-keep-out-at-die-corner``)
met setup at SS by +9.5 ps in the flow's own routed timing. The 50 worst
routed paths at SS (``make worst-paths`` on that run's final DEF and SPEF)
fell into four classes:

.. code-block:: text

   Paths by class (launching unit:stage -> capturing unit:stage)
      34 paths, worst     9.8 ps  accum_channel:mem -> lane_comp:22
      10 paths, worst    13.8 ps  pos_weight_gen:other -> lane_conv:7
       4 paths, worst    15.3 ps  pos_weight_gen:other -> lane_conv:14
       2 paths, worst    16.7 ps  lane_conv:7 -> lane_conv:8

The first class starts at the accumulator memories' read data and ends on
the compositor's product registers (stage 22). The worst of them spends
240 ps in the memory's read access, 330 ps in 15 gates and 10 ps in wires.
The memory clock pin saw its edge at 338.5 ps, 46 ps after the capturing
register, because the memory's clock gate sat on a leaf buffer and a buffer
follows the gate. The memories' address and write-data inputs kept 89.7 ps
of setup slack, and their clock-gate enables 160 ps.

The three other classes start at the position generator's tap copies or the
products and end one stage later. They spend 500 to 530 ps in 14 to 18
gates, mostly already SLVT, and 2 to 4 ps in wires, so they are bound by the
logic depth, not by where the copies stand. The copies' own inputs have
43.5 ps of slack, so clocking them a buffer level earlier (about 30 ps) would
only move the limit onto those inputs.

Fix
---

After the clock tree is built, each accumulator memory's clock gate now hangs
on the net that feeds its leaf buffer (``flow/cts_repair.tcl``), which gains
that buffer's delay. The flow was rerun from the clock tree on the same
placement (``build/exp1``).

.. code-block:: text

   Clock tree: g_accum\[0\].u_accum_channel.u_accum_1.u_clock_gate.u_icg moved from clkbuf_leaf_27_clk's output to clknet_4_4__f_clk

.. list-table::
   :header-rows: 1

   * - Figure (flow, routed)
     - Run 007
     - This run
   * - Setup at SS
     - +9.5 ps
     - +16.2 ps
   * - Hold at SS / FF
     - +20.5 / +8.6 ps
     - +18.3 / +8.5 ps
   * - Shift hold at FF
     - +8.6 ps
     - +8.5 ps
   * - Stage 22 worst slack
     - +9.8 ps
     - +18.5 ps
   * - Standard cells, cell area
     - 84,465, 12,632.6 um2
     - 83,400, 12,577.3 um2
   * - Stage spread (routed SPEF)
     - 100.4 ps
     - 104.8 ps
   * - SLVT share
     - not measured
     - 18.92%
   * - Largest datapath fanout
     - not measured
     - 20 sinks

After the change the 50 worst paths lie between +17.1 and +20.8 ps, spread
over the tap-copy products (stages 3, 7 and 14), stage 22 and the sums after
the products. Only the flow's own timing was run on this layout; the whole
sign-off run on it is ``009-clean-signoff``.
