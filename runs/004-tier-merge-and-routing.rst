Tier read-word selection, clock trees and routing
=================================================

Global routing of the ``003-placement`` design overflowed on M6 over the
slice tiers. Over the memories M6 is the only horizontal layer, with about
885 usable tracks across a tier, and about 1,130 nets crossed each tier.

.. code-block:: text

   Global route (M2-M7): 14,416 tracks over the adjusted capacity on 8,134 gcell
   edges, 12,943 of them on M6; 8,063 of 8,064 congestion entries horizontal,
   all at x < 96 um, peak 138% near (93.5, 163.0)

Two causes were found and both were fixed.

- Each slice channel sent its own two read words and took its own write
  word, and the lanes chose between the four channels. The RTL now gives
  each tier one write word and selects the read words of the phase that was
  read in the tier's east channel. The design's own nets across a tier's
  east edge fell from about 1,200 to about 320 (205 read, 107 write and 11
  control bits). The read words reach the lanes at stage 12 and the z pass
  moved to stages 13 to 15; the latency is unchanged.
- The placement fences kept the cells that the flow adds (the scan flops'
  output inverters, hold multiplexers, clock leaf buffers, hold buffers) out
  of the channels, so they stood at the tiers' east edge and words went out
  and back. The clock-tree step now lifts the fences and moves those cells
  back into their tiers, and puts each memory's clock gate at its clock pin.
  The first tree had 187 ps of skew and 261 ps of clock slew because of the
  gates' placement.

.. list-table:: Figures per stage (flow reports, SS unless named)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Setup at FF (ps)
     - Hold SS / FF (ps)
     - Overflow
     - Cells
   * - Clock tree
     - -23.8
     - -1,368
     - +136
     - +5.7 / +1.1
     -
     - 82,237
   * - Global route
     - -6.1
     - -71
     - +162
     - +6.3 / +2.6
     - 0 on every layer
     - 83,939
   * - Detailed route and repair on extracted wires
     - +0.6
     - 0
     - +168
     - +22.0 / +6.6
     - 0 router violations
     - 84,359

The clock tree has 18 ps of skew and 55 ps of worst clock-pin slew in the
builder's report, with about 300 ps of insertion delay. ``scan_en`` has a
tree of 355 buffers. A first look with the sign-off command on the routed
layout found shift-mode hold misses of up to 57 ps from ``scan_in[k]`` and
``hresetn``, which the functional constraints do not time for hold, and an
input (``vox_valid``) whose port inverter the global-route repair had folded
into a gate. The repair on extracted wires now also repairs hold under
``constraints/shift.sdc`` (243 buffers), and the port buffers are kept.
After that, the sign-off command's slack, clocks, electrical, routing and
placement checks passed on this layout: setup +1.7 ps at SS, hold +6.6 ps
at FF, clock skew 22.1 ps, port skew 12.1 ps, clock slew 38.6 ps.

Setup closes with only a few picoseconds, and only after the repair on
extracted wires. The flow's own drop analysis reports 56 mV (8.9%) on VSS,
against the 3% limit, and is taken up in ``005-first-signoff``.

.. image:: images/004-routed.png
   :width: 600
