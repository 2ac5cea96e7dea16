First placement
===============

The first netlist (``001-first-synthesis``) was placed on the floorplan of
``flow/``: a core of 259.2 x 172.8 um at 64% starting use, slice memories in
two stacked tiers at the west, accumulators against the east edge below the
keep-out.

Congestion
----------

The first pass overflowed on 20% of the die, with a peak demand of 473% of
the horizontal capacity over the east edge of the slice tiers. About 2,400
nets crossed those memories on M6, the only horizontal layer over them.
Synthesis flattens each memory channel, so only its registers kept the
channel's name and only they were held in the channel's fence. The read
select and write data gates were placed east of the tiers and pulled the
memory nets across them.

The fence now also takes every unnamed gate whose loads all lie in the
channel and that is fed from it, about 400 gates per slice channel. The
area over capacity fell to 6%, with a peak of 218%.

Timing
------

After that change the channel enable registers each drove a few hundred
multiplexers through long chains of weak buffers, and WNS was -345 ps.
Setup repair after detailed placement brought it to -45.5 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slack (ps)
     - Worst path
   * - 3
     - -20.7
     - x tap copy to x product
   * - 7
     - -32.9
     - y operand to y product
   * - 13
     - -31.9
     - z tap copy to z product
   * - 22
     - -45.3
     - accumulator SRAM read data to compositor product

The product stages were long chains of full adders. Stage 22 held the
LANES = 8 read multiplexer and the whole multiply after the SRAM's 240 ps
clock-to-output. The fix went into the RTL: the tap copies now hold each
tap recoded as radix-4 digits, and the compositor multiply forms three
times the sample at stage 20 and splits the product over stages 21 and 22.
