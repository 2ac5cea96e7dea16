Timer agreement
===============

Release 2.0's SS timing model gave ``clk`` a minimum period of 672.0 ps,
above the 667 ps period. The model is written by the router's timer, which
timed ``u_pos_weight_gen.x_line[2][0]`` to ``x_current[2][30]`` at -0.9 ps on
sign-off's SPEF, where sign-off's timer (OpenROAD) gives +31.7 ps. This run
finds the cause, mends the model script and moves the hand-off SPEF onto
the extraction that sign-off timed. Nothing in the layout changed: every
figure here is of release 2.0's routed database (run ``018``).

Method
------

``scripts/time_paths.tcl`` (commit ``04ac186``) was run in both timers with
the same inputs: the SS libraries of ``scripts/handoff/common.tcl``,
sign-off's final DEF and SS SPEF from release 2.0's sign-off run,
``constraints/func.sdc`` with the clocks propagated and on-chip variation
on, and the SPEF read again after the constraints, as sign-off does. It
reports each path of ``tests/cases/timers/release_2.0_ss_paths.txt`` (the
path above and the ten worst SS setup paths in sign-off's timer) with slews,
loads and both clock paths. ``report_dcalc`` gave the table lookups of the
arcs that differ. Sign-off's own library set (RVT, LVT and SLVT, with its
edited sequential libraries) gave the same eleven slacks in OpenROAD as the
set of ``common.tcl``, to the last printed digit.

The path arc by arc
-------------------

Every arc is derated by 1.05 in both timers, and the delays below include
that derate. The load is the net's total capacitance. The wires between
the cells agree within 0.01 ps.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Arc
     - Input slew (ps)
     - Load (fF)
     - Sign-off's timer (ps)
     - Router's timer (ps)
   * - ``u_pos_weight_gen.x_line[2][0]$_DFFE_PP_``
     - SDFHx1_ASAP7_75t_L
     - CLK ^ to QN v
     - 25.4 / 25.5
     - 1.352
     - 65.96
     - 65.97
   * - ``_078530_``
     - OR2x2_ASAP7_75t_SL
     - B v to Y v
     - 30.6 / 30.6
     - 2.578
     - 30.06
     - 30.07
   * - ``_078531_``
     - FAx1_ASAP7_75t_L
     - A v to CON ^
     - 18.1 / 18.1
     - 1.821
     - 38.31
     - 38.32
   * - ``_078533_``
     - FAx1_ASAP7_75t_L
     - A ^ to CON v
     - 71.6 / 71.6
     - 1.629
     - 34.44
     - 34.44
   * - ``_078536_``
     - FAx1_ASAP7_75t_L
     - CI v to CON ^
     - 50.1 / 50.1
     - 0.657
     - 33.65
     - 33.66
   * - ``_078537_``
     - INVx1_ASAP7_75t_SL
     - A ^ to Y v
     - 52.3 / 52.3
     - 2.120
     - 18.26
     - 18.26
   * - ``_078545_``
     - OA21x2_ASAP7_75t_SL
     - A1 v to Y v
     - 29.7 / 29.7
     - 5.362
     - 34.31
     - 34.29
   * - ``_097130_``
     - OA331x2_ASAP7_75t_SL
     - B3 v to Y v
     - 29.5 / 29.6
     - 5.858
     - 51.00
     - 51.01
   * - ``_102854_``
     - OA331x1_ASAP7_75t_SL
     - B2 v to Y v
     - 39.8 / 40.9
     - 1.740
     - 41.55
     - 41.74
   * - ``_102857_``
     - FAx1_ASAP7_75t_L
     - CI v to CON ^
     - 26.0 / 26.8
     - 1.478
     - 36.36
     - 43.68
   * - ``_106682_``
     - FAx1_ASAP7_75t_L
     - CI ^ to CON v
     - 66.3 / 68.4
     - 1.527
     - 37.41
     - 47.56
   * - ``_106702_``
     - FAx1_ASAP7_75t_L
     - CI v to SN v
     - 55.2 / -
     - 1.004
     - 62.51
     - not on its path
   * - ``_106794_``
     - AO221x1_ASAP7_75t_SL
     - A2 v to Y v
     - 48.3 / 49.7
     - 1.174
     - 33.96
     - 40.72
   * - ``_106796_``
     - AO332x1_ASAP7_75t_L
     - A3 v to Y v
     - 20.6 / 20.6
     - 0.562
     - 49.24
     - 49.69
   * - ``_106702_``
     - FAx1_ASAP7_75t_L
     - CI v to CON ^
     - 57.2 (router)
     - 1.012
     - not on its path
     - 46.57
   * - ``_106702_``
     - FAx1_ASAP7_75t_L
     - CON ^ to SN v
     - 62.7 (router)
     - 1.004
     - no such arc in the Liberty
     - 23.45

Both timers launch at 311.0 ps and capture at 934.0 ps, and both remove
19.1 ps of common clock path pessimism. The data path from the launching
clock pin takes 572.0 ps in sign-off's timer and 604.4 ps in the router's.
Four arcs make 31.7 ps of the 32.4 ps: the carry arcs of three full adders
(``_102857_``, ``_106682_``, ``_106702_``) and the AND input of an
``AO221x1``. The router's timer takes the third adder's sum through its
carry output, an arc that the Liberty does not have. The setup time at the
end differs by 0.2 ps, with the slew.

The arc checked by hand
-----------------------

``_102857_`` (``FAx1_ASAP7_75t_L``, SS LVT), carry in falling to carry out
rising. Its Liberty has three such arcs: when ``A & !B``, when ``!A & B``
and one without a condition. Both timers take the worst, whose
``cell_rise`` table holds 32.6458 and 46.8941 ps at 20 ps and 1.44 and
2.88 fF, and 38.1165 and 52.2818 ps at 40 ps. Sign-off's timer used an
input slew of 25.976 ps and an effective load of 1.4756 fF. Bilinear
interpolation there gives 34.632 ps, and 36.364 ps with the 1.05 derate,
which is sign-off's figure. The router's timer used 26.758 ps (its slew
into the pin was already larger), which the table turns into 34.846 ps,
and then added 6.757 ps for the inputs of the gate switching together:
41.603 ps, and 43.683 ps derated, its figure. Its table lookup is right,
and the added term is in no Liberty table, so the router's timer departs
from the Liberty data. Sign-off's timer matches it.

Cause and fix
-------------

The router's timer by default treats inputs of a gate that carry one
signal as switching together and adds a delay and a slew to the arc. The
Liberty tables are characterised with one input switching, as sign-off
reads them. The term is a setting of the timer, so the model script is
mended rather than replaced: it now sources the timer settings named by
the layout tool's make include, which turn the term off (commits
``20d90bb``, ``f096030``; the router's lines are in
``tools/logs/model_timer.log``). With the term off, the router's timer
gives the path +31.7 ps, against +31.7 ps in sign-off's timer.

The other causes listed for such a gap were looked at and ruled out. The
derates are applied once in both timers (table value times 1.05). Common
path pessimism removal differs by 0.02 ps. The conditional arcs are taken
the same way. The slews agree except where the joint-input term adds to
them. The libraries make no difference, as said above. The model script's
``model.sdc`` lacks only ``set_driving_cell``, which reaches no
register-to-register path.

The ten worst paths
-------------------

Setup slack in ps at SS. The last column is sign-off's timer on the
router's own extraction, which the hand-off SPEF was until now.

.. list-table::
   :header-rows: 1

   * - Path
     - Sign-off's timer
     - Router's timer
     - Router's timer, joint inputs off
     - Sign-off's timer, router's extraction
   * - ``u_pos_weight_gen.x_line[2][0]/CLK to u_pos_weight_gen.x_current[2][30]/D``
     - +31.7
     - -0.9
     - +31.7
     - +27.9
   * - ``u_pos_weight_gen.y_tap_copy[199]/QN to g_lane[2].u_lane_conv.y_product_s7[39]/D``
     - +22.4
     - +22.0
     - +22.3
     - +18.5
   * - ``pix_ready to u_pixel_out.entry_data[1][32]/D``
     - +24.3
     - +23.3
     - +23.3
     - +18.6
   * - ``g_accum[1].u_accum_channel.u_accum_1.u_ram/rd_out[57] to g_lane[2].u_lane_comp.product_high_s22[35]/D``
     - +24.7
     - +25.2
     - +25.4
     - +21.1
   * - ``g_accum[1].u_accum_channel.u_accum_1.u_ram/rd_out[57] to g_lane[2].u_lane_comp.product_high_s22[32]/D``
     - +25.1
     - +25.9
     - +25.9
     - +21.4
   * - ``g_accum[1].u_accum_channel.u_accum_1.u_ram/rd_out[56] to g_lane[2].u_lane_comp.product_high_s22[15]/D``
     - +25.2
     - +26.0
     - +26.0
     - +22.8
   * - ``u_pos_weight_gen.z_tap_copy[8]/QN to g_lane[0].u_lane_conv.z_product_s14[13]/D``
     - +25.4
     - +25.1
     - +25.4
     - +20.9
   * - ``g_accum[1].u_accum_channel.u_accum_1.u_ram/rd_out[57] to g_lane[2].u_lane_comp.product_high_s22[33]/D``
     - +27.1
     - +27.8
     - +27.8
     - +23.3
   * - ``u_pos_weight_gen.z_tap_copy[22]/QN to g_lane[0].u_lane_conv.z_product_s14[37]/D``
     - +27.5
     - +27.2
     - +27.6
     - +22.7
   * - ``g_accum[1].u_accum_channel.u_accum_1.u_ram/rd_out[56] to g_lane[2].u_lane_comp.product_high_s22[17]/D``
     - +27.5
     - +28.3
     - +28.3
     - +25.4
   * - ``g_accum[1].u_accum_channel.u_accum_1.u_ram/rd_out[57] to g_lane[2].u_lane_comp.product_high_s22[28]/D``
     - +27.7
     - +28.4
     - +28.4
     - +24.4

With the joint-input term off, the two timers agree within 1.0 ps on all
eleven paths. Three small causes remain, none of them in the Liberty
data. The five paths from the accumulator memories are 0.7 to 0.8 ps
better in the router's timer, because its effective load for the
``BUFx8`` that drives the memory's clock pin is 23.46 fF against 25.12 fF
in sign-off's timer (a pi model with 0.016 fF near the driver and 25.12 fF
behind 92 ohms, so 44.19 against 43.44 ps). The path from ``pix_ready`` is
0.95 ps worse, because the port budget's reference register, the one
nearest the mean clock arrival, is another register in each timer (312.3
and 313.2 ps). The router shows the clock port's delay split into driver
and wire, with the same sum.

Extraction
----------

The hand-off SPEF was the router's extraction. In sign-off's timer it
makes the ten worst paths 2.2 to 5.7 ps slower than sign-off's own
extraction, and it ignored the cut resistances when they were set on the
layers (the SPEF body stayed byte for byte the same). Sign-off extracts
with OpenROAD, the kit's rules and the platform's via resistances.
``scripts/handoff/write_parasitics.tcl`` now does the same in OpenROAD from
the final DEF, and the body of its SPEF (all but the header's date and
program lines) is byte for byte sign-off's ``parasitics/SS.spef`` of run
``018``. The SPEF read-back had to accept six unused input ports
(``ahb_htrans[0]``, ``ahb_hwdata[27]`` to ``[31]``), which drive no wire and
are now unannotated, so ``check_view.tcl`` counts an unloaded port like an
unloaded pin. ``make handoff`` then passed with every view read back
(2.7 minutes, release 2.0's database).

Models before and after
-----------------------

Minimum period arcs of the models, in ps. Sign-off's worst setup slacks
give 667 minus 22.4 (SS), 123.4 (TT) and 175.8 ps (FF) for ``clk``.

.. list-table::
   :header-rows: 1

   * - Model
     - ``clk`` SS
     - ``hclk`` SS
     - ``clk`` TT
     - ``clk`` FF
   * - Release 2.0 (router's extraction, joint inputs on)
     - 672.0
     - 510.2
     - 546.1
     - 492.4
   * - Sign-off's extraction, joint inputs on
     - 667.9
     - 497.7
     -
     -
   * - Sign-off's extraction, joint inputs off (this release)
     - 644.7
     - 497.3
     - 543.2
     - 490.3
   * - 667 minus sign-off's worst ``clk`` setup slack
     - 644.6
     -
     - 543.6
     - 491.2

The like-for-like check of the models against sign-off at every corner is
in run ``020-release-2.1``.

Not checked
-----------

Hold paths were not compared arc by arc in the two timers. The model
check of run ``020`` compares the hold slack of every port with sign-off's
timer. OpenROAD's own
``write_timing_model`` was tried once at SS: it wrote no minimum period
arc, so it was not taken further.
