Release 1.0
===========

Release 1.0 is commit ``5d3bc43``, tagged ``v1.0``. On a clean checkout of
it, with an empty build folder, the layout was built to GDS (``make finish``,
7.4 minutes) and then, side by side on the same build, ``make signoff``,
``signoff run signoff/saltpan_vrc.toml --release -j 4 --out
build/signoff-release``, ``make handoff`` and ``make stage-report`` ran.
Because ``make signoff`` redoes the finishing copies, the release run and
the hand-off were started again once those copies were written, on files of
unchanged size and content.

The routed design equals that of ``009-clean-signoff``: the flow's slack
is the same to the tenth of a picosecond, and every slack, drop, power, DRC
and LVS item of the sign-off report reads the same.

Verdicts
--------

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS saltpan_vrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   SIGNOFF PASS saltpan_vrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command and the project checks passed

   handoff: PASS, every view in build/handoff read back
   stage-report: wrote build/handoff/stage_table.txt and build/handoff/fanout_table.txt

The first block is the release run (83 minutes, beside the other run). The
second is ``make signoff`` with ``--record`` (105 minutes after the layout,
beside the release run), which left ``runs/signoff.csv`` as run 009 had
recorded it. Its project checks passed on the final design: keep-out clear
and 67.7% utilization on the final DEF, fanout 20 sinks, stage spread
109.4 ps on the sign-off SPEF, SLVT 18.92%, 16 chains of 963 or 964 flops,
and the four-state check. The release run
compared all 16 figures with that file and found each within its bound.

.. list-table:: Main figures (release run)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, SS / TT / FF
     - +18.0 / +122.8 / +168.7 ps
   * - Hold, func, SS / TT / FF
     - +19.1 / +15.6 / +7.7 ps
   * - Setup and hold, shift, SS / FF
     - +7,687 ps, +5.6 ps
   * - Drop VDD / VSS (estimate)
     - 1.14% / 1.09%
   * - Power on the workload at TT (estimate, abstract SRAM models)
     - 101.5 mW, of which the SRAM models give 50.8 mW
   * - Cells, cell area, synthesized cells
     - 83,400, 12,577 um2, 70,165
   * - Mutants, coverage
     - 29/30, 19/20, 100% of lines and branches

Latency on the final netlist
----------------------------

``make signoff`` simulated the final netlist with the latency check. Every
accumulator write came at stage 23, at each level:

.. code-block:: text

   checking build/bench/latency/run_netlist_4_2.log
     8 slice memories and 4 accumulator memories written
     section 0 (level 0, depth 3): 1024 accumulator writes at stage 23
     section 1 (level 1, depth 4): 512 accumulator writes at stage 23
     section 2 (level 2, depth 5): 192 accumulator writes at stage 23
     section 3 (level 3, depth 6): 64 accumulator writes at stage 23
     section 4 (level 3, depth 3): 16 accumulator writes at stage 23
     1808 writes matched, 0 missing, 0 at another stage
   LATENCY PASS

Hand-off views
--------------

``make handoff`` took 295 seconds. Each view was read back in a session of
its own:

.. code-block:: text

   Handoff: gds: 12 SRAM instances on their placements
   Handoff: gds: 257 cells under the top, none empty
   Handoff: lef: 291 pins match the database, supplies on M9, keep-out clear on M1 to M7
   Handoff: netlist: 83412 instances linked, the database gives 83412
   Handoff: netlist: 516597 instances linked, the database gives 516597
   Handoff: spef: 667 unannotated drivers, 667 of them without loads
   Handoff: liberty: 289 pins, arcs: hold 112 setup 130 {Reg Clk to Q} 298 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
   Handoff: sdc: 2 clocks, 0 other warnings

The three Liberty models differ by corner. The three SPEF files hold one
extraction, since ASAP7 has one set of extraction rules. The GDS carries
each SRAM as an abstract drawn from its LEF (outline and pins), because the
kit ships no SRAM layout. ``make checks-selftest`` then failed each
read-back check on its faulty input and passed (12 cases).

Per-stage slack and fanout
--------------------------

From ``build/handoff/stage_table.txt`` (the hand-off SPEF at SS) and
``build/handoff/fanout_table.txt``:

.. code-block:: text

   Stage  Work           Endpoints Failing   Slack ps  Spread ps  Worst path (start -> end)
       3  x products           412       0       19.7      102.2  u_pos_weight_gen.x_tap_copy[340]$_DFF_P_/QN -> g_lane[3].u_lane_conv.x_product_s3[84]$_DFF_P_/D
       4  x sums               132       0       20.5      101.4  g_lane[1].u_lane_conv.x_product_s3[19]$_DFF_P_/QN -> g_lane[1].u_lane_conv.x_sum_s4[16]$_DFF_P_/D
       5  x rounding           100       0      111.8       10.1  g_lane[0].u_lane_conv.x_sum_s4[3]$_DFF_P_/QN -> g_lane[0].u_lane_conv.x_s5[15]$_DFF_P_/D
       7  y products           508       0       16.6      105.3  u_pos_weight_gen.y_tap_copy[307]$_DFF_P_/QN -> g_lane[3].u_lane_conv.y_product_s7[61]$_DFF_P_/D
       8  y sums               132       0       19.5      102.4  g_lane[1].u_lane_conv.y_product_s7[43]$_DFF_P_/QN -> g_lane[1].u_lane_conv.y_sum_s8[20]$_DFF_P_/D
       9  y rounding           100       0      121.9        0.0  g_lane[0].u_lane_conv.y_sum_s8[7]$_DFF_P_/QN -> g_lane[0].u_lane_conv.y_entry_s9[12]$_DFF_P_/D
      14  z products           508       0       16.2      105.7  u_pos_weight_gen.z_tap_copy[154]$_DFF_P_/QN -> g_lane[1].u_lane_conv.z_product_s14[103]$_DFF_P_/D
      15  z sums               132       0       22.1       99.8  g_lane[1].u_lane_conv.z_product_s14[87]$_DFF_P_/QN -> g_lane[1].u_lane_conv.z_sum_s15[44]$_DFF_P_/D
      16  z rounding           100       0      112.3        9.6  g_lane[2].u_lane_conv.z_sum_s15[7]$_DFF_P_/QN -> g_lane[2].u_lane_conv.z_s16[22]$_DFF_P_/D
      21  compositor           212       0       63.6       58.3  g_lane[1].u_lane_comp.sample[20][13]$_DFF_P_/QN -> g_lane[1].u_lane_comp.triple_s21[12]$_DFF_P_/D
      22  compositor           480       0       18.6      103.3  g_accum[0].u_accum_channel.u_accum_1.u_ram/rd_out[57] -> g_lane[2].u_lane_comp.product_high_s22[35]$_DFF_P_/D
      23  compositor            96       0       22.3       99.6  g_lane[2].u_lane_comp.product_high_s22[20]$_DFF_P_/QN -> g_lane[2].u_lane_comp.accum_s23[2]$_DFF_P_/D
   Spread is the stage's worst slack below the best stage's.
   Stages: worst slack 16.2 ps, best 121.9 ps, spread 105.7 ps, limit 133.0 ps, within the limit

   Sinks      Registers    Share
   0                  0    0.00%
   1               1034    6.71%
   2               4679   30.35%
   3 to 4          7454   48.36%
   5 to 8          1971   12.79%
   9 to 16          272    1.76%
   17 to 24           5    0.03%
   25 to 32           0    0.00%
   33 to 64           0    0.00%
   65 and up          0    0.00%
    Sinks  Master                      Register
       20  SDFHx2_ASAP7_75t_L          g_slice\[0\].u_slice_channel.parity_s10$_DFF_P_
       19  SDFHx2_ASAP7_75t_L          u_pos_weight_gen.x_beat\[19\]$_DFFE_PP_
       18  SDFHx2_ASAP7_75t_L          u_pixel_out.reading_copy\[1\]$_SDFFE_PP0P_
       18  SDFHx2_ASAP7_75t_L          u_pos_weight_gen.x_beat\[23\]$_DFFE_PP_
       18  SDFHx1_ASAP7_75t_L          u_pos_weight_gen.x_drift\[27\]$_DFFE_PP_
       16  SDFHx2_ASAP7_75t_L          u_pos_weight_gen.x_beat\[21\]$_DFFE_PP_
   Fanout: largest 20 sinks, limit 24, 0 registers over it

Not run
-------

The hand-off views were read back by the project's checks, not loaded into
a chip-level flow. No flat timing of the block inside a chip was run. The
SRAM timing, power and layout rest on the kit's abstract memory.
