Release 2.1 at 625 ps
=====================

Release 2.1's final database, built for 667 ps, timed at the 1.6 GHz grade's
625 ps before any change, to decide the speed plan. The layout was rebuilt
from a clone of commit ``cfafd38`` (final DEF MD5
``72fc0ad3d5cccfe1281d698132328c36``, release 2.1's) and timed by
``signoff run signoff/saltpan_vrc_1g6.toml --only timing`` with the
configuration, constraints and design description of commit ``dc6c241``,
in which ``constraints/func.sdc`` takes the core period from
``CORE_PERIOD_PS``. The same run with ``signoff/saltpan_vrc.toml`` at 667 ps
passed the slack check, as release 2.1 did.

Sign-off's timer
----------------

.. code-block:: text

   FAIL  slack        47 of 48 items passed
         fail setup/func/SS: -0.019554 ns (at least 0), u_pos_weight_gen.y_tap_copy[199]$_DFF_P_/QN
         to g_lane[2].u_lane_conv.y_product_s7[39]$_DFF_P_/D; 169 of 32263 endpoints miss, by 0.9459 ns in all

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, ``func`` (ps)
     - -19.6
     - +81.4
     - +133.8
   * - Hold, both modes (ps)
     - +23.6
     - +15.6
     - +9.0

Every other timing check passed: parasitics, electrical, corners. Hold does
not depend on the period and equals release 2.1's. The SLVT share is 22.44%
of 77,441 cells (``scripts/check_vt.tcl``), and the stage spread on sign-off's
SS SPEF is 98.0 ps, within 125 ps (``scripts/check_stage_balance.tcl``).

Failing endpoints by unit and stage
-----------------------------------

``scripts/report_worst_paths.tcl`` with ``PATH_SLACK_MAX=0`` lists one path
for each failing endpoint on sign-off's SS SPEF. It finds 160 endpoints and
876.1 ps of negative slack, against sign-off's 169 and 945.9 ps. The nine
endpoints that only sign-off counts were not traced. A register named
``NAME_sN`` holds stage N, so the paths into it are stage N's logic.

.. list-table::
   :header-rows: 1

   * - Launch unit and stage
     - Capture unit and stage
     - Endpoints
     - Worst (ps)
     - Total (ps)
   * - position generator (y tap copies)
     - convolver stage 7, y products
     - 41
     - -19.6
     - -194.2
   * - accumulator memories
     - compositor stage 22
     - 34
     - -17.3
     - -246.0
   * - position generator (z tap copies)
     - convolver stage 14, z products
     - 41
     - -16.6
     - -256.9
   * - ``pix_ready`` port
     - pixel buffer entries
     - 11
     - -13.6
     - -66.8
   * - position generator (x tap copies)
     - convolver stage 3, x products
     - 12
     - -10.6
     - -35.9
   * - position generator
     - position generator (x line to x current)
     - 3
     - -10.3
     - -11.5
   * - convolver stage 3
     - convolver stage 4, x sums
     - 10
     - -10.0
     - -46.2
   * - compositor samples
     - compositor stage 21
     - 1
     - -7.9
     - -7.9
   * - convolver stage 14
     - convolver stage 15, z sums
     - 3
     - -2.7
     - -5.2
   * - convolver stage 6
     - convolver stage 7, y products
     - 3
     - -2.6
     - -3.2
   * - compositor stage 22
     - compositor stage 23
     - 1
     - -2.3
     - -2.3

The worst path of each group, with launch and capture the late and early
clock arrivals at the registers before the common path's pessimism is
removed, and the data delay from the launch clock (clock to output included):

.. code-block:: text

   Slack  Launch Capture   Data  Cells  Wires Depth  From -> to
   -19.6   324.5   262.4  552.1  495.8    2.7    16  pos_weight_gen -> lane_conv:7
   -17.3   265.8   269.0  620.5  361.2   19.5    14  accum_channel:mem -> lane_comp:22
   -16.6   309.5   263.2  559.4  491.8    2.3    16  pos_weight_gen -> lane_conv:14
   -13.6   575.2   267.6  279.4  263.6   15.8    10  pix_ready -> pixel_out
   -10.6   308.1   264.3  561.8  500.1    1.9    17  pos_weight_gen -> lane_conv:3
   -10.3   311.0   267.0  572.0  501.1    5.0    13  pos_weight_gen -> pos_weight_gen
   -10.0   311.6   263.8  581.1  504.5    1.5    16  lane_conv:3 -> lane_conv:4
    -7.9   311.5   270.8  575.5  466.4    4.2    14  lane_comp -> lane_comp:21
    -2.7   313.1   265.0  579.2  493.1    2.5    14  lane_conv:14 -> lane_conv:15
    -2.6   313.0   263.3  544.8  479.7    4.4    14  lane_conv:6 -> lane_conv:7
    -2.3   316.4   270.3  563.5  489.9    3.6    12  lane_comp:22 -> lane_comp:23

For the ``pix_ready`` path, Launch is the input delay from the mean clock
arrival. On the path from stage 3 to stage 4 the launch clock reaches its
register at 311.6 ps late and the capture clock at 263.8 ps early, and the
common path's pessimism removal gives back 39.0 ps, so the clocks differ by
under 10 ps. The same holds on the other lane paths.

Cause
-----

No failing path is limited by wire or by skew. The arithmetic paths carry
12 to 17 cells and 470 to 505 ps of cell delay with 2 to 5 ps of wire, on a
netlist and a layout that synthesis and repair sized for 667 ps, and every
one is short of 625 ps by less than the 42 ps that the faster clock takes.
The accumulator read into stage 22 adds the SRAM model's access time with
its 10% derate and 19.5 ps of wire between the memories and the lanes. The
``pix_ready`` path is its 267 ps input budget and a 10-cell enable tree.
The specification's speed plan (Stage budget, Speed plan for 625 ps) takes
these as the reasons to rebuild the layout at 625 ps with the RTL
unchanged.

Not run
-------

Power, IR drop and the rest of sign-off were not run on this database at
625 ps.
