Whole sign-off from a clean checkout
====================================

``make signoff`` ran once on a clean checkout of commit ``f435f58``, with an
empty build folder: synthesis, the layout to GDS, the whole sign-off command
with ``--record``, and the project's checks on the final design. It took 92
minutes (eight layout threads, four sign-off jobs) and ended with both the
command and the project checks passing. The layout is the one of
``008-accumulator-clock-advance``: the clean rebuild gave the same flow
slack to the tenth of a picosecond (+16.2 ps setup at SS, +8.5 ps hold at FF).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4039 s
   PASS  mutants      2 of 2 items passed, 4091 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS saltpan_vrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack  pass  setup/func/SS: 0.018012 ns (at least 0), g_accum[0].u_accum_channel.u_accum_1.u_ram/rd_out[57] to g_lane[2].u_lane_comp.product_high_s22[35]$_DFF_P_/D
   slack  pass  hold/shift/FF: 0.005632 ns (at least 0), ahb_hwdata[0] to u_ahb_regs.u_fabric.request_data[0]$_DFFE_PP_/D
   ir     pass  drop/VDD: 1.1416 % (at most 3), 7.99 mV at clkbuf_2_0__f_clk (97.74, 95.31)
   ir     pass  drop/VSS: 1.088 % (at most 3), 7.62 mV at clkbuf_2_0__f_clk (97.74, 95.04)

   Stages: worst slack 18.0 ps, best 127.4 ps, spread 109.4 ps, limit 133.0 ps
   Fanout: largest 20 sinks, limit 24, 0 registers over it
   Vt: SLVT 18.92% of 83400 cells, limit 35.0%
   scan: 15415 flops in 16 chains of 963 to 964, balanced within one flop
   LATENCY PASS
   XCHECK PASS
   signoff: the command and the project checks passed

The record check is not applicable in a run that writes the record:
``runs/signoff.csv`` now holds this run's 16 figures, and the pending row
for it was dropped before the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - This run
   * - Setup, func, SS / TT / FF
     - +9.3 / +112.4 / +167.5 ps
     - +18.0 / +122.8 / +168.7 ps
   * - Hold, func, SS / TT / FF
     - +21.1 / +15.8 / +8.1 ps
     - +19.1 / +15.6 / +7.7 ps
   * - Hold, shift, SS / TT / FF
     - +21.1 / +15.8 / +8.1 ps
     - +19.1 / +11.8 / +5.6 ps
   * - Setup, shift, SS
     - +7,457 ps
     - +7,687 ps
   * - Clock latency at SS, skew, port skew, clock slew (TT)
     - not listed, 22.1, 7.1, 39.4 ps
     - 316.8, 20.9, 11.7, 39.5 ps
   * - Drop VDD / VSS
     - 1.20% / 1.15%
     - 1.14% / 1.09%
   * - Power on the workload (TT, estimate)
     - 101.5 mW
     - 101.5 mW, of which 50.8 mW is the SRAM models'
   * - Standard cells, cell area, wire length
     - 84,465, 12,633 um2, 556,210 um
     - 83,400, 12,577 um2, 557,703 um
   * - Router violations, judged DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Stage spread, largest fanout, SLVT
     - 100.4 ps (flow SPEF), not measured, not measured
     - 109.4 ps, 20 sinks, 18.92%
   * - Floorplan on the final DEF
     - not run
     - keep-out clear, utilization 67.7% over the core less the keep-out
   * - Mutants, coverage
     - 29/30, 19/20, 100%
     - 29/30, 19/20, 100% of 632 lines and 255 branches

Power and drop rest on the abstract SRAM models and are estimates. The
sign-off command's DRC deck also reported 57,942 markers of the stock
block's classes, which it does not judge.
