Placement with recoded taps
===========================

The RTL with recoded taps and the split compositor multiply
(``002-first-placement``) was synthesized again (70,183 cells, 15,014
flops, 10,460 um2, 18.1% SLVT) and placed on the same outline, 259.2 x
172.8 um, at 64% starting use. The placed design has 76,166 standard cells,
6,281 taps and 12 SRAMs, 82,459 instances, and 16.3% of its standard cells
are SLVT. The floorplan check passes, and the 16 scan chains hold 937 or
938 flops each.

Timing at SS, with estimated parasitics, is WNS -7.3 ps and TNS -15.3 ps,
within the 33 ps (5% of the period) that the trial allows.

.. list-table:: Worst placed path of the arithmetic stages (ps)
   :header-rows: 1

   * - Stage
     - 3
     - 4
     - 5
     - 7
     - 8
     - 9
     - 13
     - 14
     - 15
     - 21
     - 22
     - 23
   * - Slack
     - -1.7
     - 5.0
     - 91.2
     - 7.8
     - 3.1
     - 108.6
     - -7.3
     - 17.1
     - 86.7
     - 59.6
     - 13.3
     - 11.9

The stage numbers are those of the registers that end the paths. The worst
paths of the arithmetic stages lie within 115.9 ps of each other, inside
the 133 ps that the specification allows on the routed database. The
rounding stages (5, 9 and 15) have the most slack and are where logic can
move next.

A few lines of the stage report:

.. code-block:: text

   Group       Endpoints  Failing   Slack ps  Worst path (start -> end)
   stage 03          824        1       -1.7  u_pos_weight_gen.x_tap_copy[190] -> g_lane[2].u_lane_conv.x_product_s3[15]
   stage 13         1015        3       -7.3  u_pos_weight_gen.z_tap_copy[101] -> g_lane[1].u_lane_conv.z_product_s13[18]
   stage 22          960        0       13.3  g_accum[1].u_accum_channel.u_accum_1.u_ram/rd_out[50] -> g_lane[2].u_lane_comp.product_low_s22[35]

Congestion
----------

The placement-stage router estimate still finds 6% of the die asking for
more than detailed routing can fill, now peaking at 141% of the horizontal
capacity at the die's north edge above the north slice tier, with no gcell
edge short of free tracks. The pin channels of the stacked tiers are closed
at both ends, so their nets leave east over the memories on M6 or along the
narrow margin above them. This stands open until global routing shows
whether it routes.

.. image:: images/003-placed.png
   :width: 600

.. image:: images/003-placed-rudy.png
   :width: 600

The second picture is the placer's routing-demand estimate (RUDY), with the
memories and the keep-out drawn as blocked.
