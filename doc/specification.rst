Saltpan-VRC specification
=========================

Saltpan-VRC is one slice of a perspective volume renderer. It takes a stream
of pre-classified voxels from a multiresolution volume store, resamples them
with a separable three-tap convolution and composites the samples front to
back into 4,096 ray accumulators. When a section is complete you read the
accumulators out as a pixel stream for the warp unit. The block is one flat
level, ``saltpan_vrc``, implemented in ASAP7. One die serves two speed
grades, closed at 667 ps (1.5 GHz) and at 625 ps (1.6 GHz) on the core clock
at the SS corner, 0.63 V, 100 C.

The resampling follows "A Real-Time Volume Rendering Architecture Using an
Adaptive Resampling Scheme for Parallel and Perspective Projections" (Ogata,
Ohkami, Lauer, Pfister): multiresolution datasets (section 3.3), kernel
centers with valid flags and offset-addressed weight tables (section 4.2) and
the adaptive pipelined convolver with variable line and slice delays
(section 4.3).

Ports, registers and the transfer rules that you see from outside are in
``doc/interface.rst``. This document describes what the block computes and
how it is built.

Parameters
----------

``LANES`` is the number of samples per cycle and the only sizing parameter.
It is 4 in the delivered design. The RTL also elaborates and runs at 2 and 8.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value at LANES = 4
     - General rule
   * - Voxel beat
     - 64 bits
     - 16 x LANES bits
   * - Pixel beat
     - 96 bits
     - 24 x LANES bits
   * - Data per line at level L
     - 64, 32, 16, 8
     - N = 64 >> L
   * - Beats per line
     - 16, 8, 4, 2
     - N / LANES
   * - Beats per slice
     - 1,024, 256, 64, 16
     - B = N x N / LANES
   * - Flush beats per section
     - 17, 9, 5, 3
     - N / LANES + 1
   * - Pixel beats per section
     - 1,024, 256, 64, 16
     - B

Sections and levels
-------------------

A section is a window of N x N data of one resolution level L (0 to 3) and D
slices (3 to 256). Level 0 is the finest grid, and each coarser level halves
the data per line. The level and the depth are fixed for the whole section.

The voxels of a section arrive slice by slice, line by line, in increasing x.
Beat i of line y of slice s carries the data x = i x LANES + j in lane j
(j = 0 to LANES-1). Each datum is 16 bits. Bits 15 to 8 hold the
opacity-weighted intensity c and bits 7 to 0 the opacity a, both u0.8.

Each datum of the window is the kernel center of one ray, and each ray owns
one accumulator (section 4.2 of the paper). Rays are bound to their kernel
centers once per section. Centers on the window's border (x or y equal to 0
or N-1) and in the first and last slice are never valid, because one of their
neighbors lies outside the window. So that every datum of the volume is a
valid center in exactly one section, the host steps windows by N-2 data in x
and y, and sections by D-2 slices in z. The warp unit discards the border
rays, which always read C = A = 0.

Resampling arithmetic
---------------------

All values are unsigned fixed point. Voxel components are u0.8, the three
taps of a weight entry are u1.8 (0 to 511/256), and every intermediate
result is u0.12.

The three passes are evaluated for every datum of the window. For input
slice s, line y and datum x, with v the c or the a component and zero
outside the window:

.. code-block:: text

   X(s,y,x) = R4( t0 v(s,y,x-1) + t1 v(s,y,x) + t2 v(s,y,x+1) )   taps of X_TABLE[ix(x,s)]
   Y(s,y,x) = R8( t0 X(s,y-1,x) + t1 X(s,y,x) + t2 X(s,y+1,x) )   taps of Y_TABLE[iy(y,s)]
   Z(c,y,x) = R8( t0 Y(c-1,y,x) + t1 Y(c,y,x) + t2 Y(c+1,y,x) )   taps of Z_TABLE[iz(c)]

   R4(p) = min(4095, (p + 8) >> 4)
   R8(p) = min(4095, (p + 128) >> 8)

X and Y are zero for lines outside 0 to N-1. These zeros reach only the border centers, which are never valid, so no pixel depends on them. The passes run separately on the
c and a components with the same taps, so each lane holds six 8 x 9
multipliers for x and twelve 12 x 9 multipliers for y and z. Tap t0 always
weights the lower neighbor (x-1, y-1, or the older slice c-1).

Z is formed for the center slices c = 1 to D-2, so a section composites D-2
slices. The compositor updates the accumulator (C, A) of ray (y, x) with the
sample (c', a') = Z(c, y, x) of both components, using the old A in both
lines:

.. code-block:: text

   C = min(4095, C + ((c' (4096 - A) + 2048) >> 12))
   A = min(4095, A + ((a' (4096 - A) + 2048) >> 12))

At c = 1 the accumulator is taken as zero. An invalid sample leaves the
accumulator unchanged, so a ray whose sample at c = 1 is invalid starts from
zero.

Positions, phases and valid flags
---------------------------------

The position generator gives each sample its offset from the ray's kernel
center. Offsets are signed integers in units of 2^-16 of a datum of the
section's level. For datum x of line y in input slice s:

.. code-block:: text

   offx(x,s) = X_OFFSET + s X_DRIFT + s x X_SLOPE
   offy(y,s) = Y_OFFSET + s Y_DRIFT + s y Y_SLOPE
   offz(s)   = Z_OFFSET + s Z_DRIFT

With the register widths of ``doc/interface.rst`` (16-bit offsets and
slopes, 20-bit drifts) every offset lies within 661,000,000 in magnitude, so
32-bit signed arithmetic never overflows. A perspective projection whose eye
lies E slices in front of the section's first slice and above datum xe has
X_SLOPE = 65536/E and X_DRIFT = -xe X_SLOPE. A parallel projection has both
at zero, and its offset is the constant X_OFFSET.

An offset is rounded half up to 1/32 of a datum, and the phase indexes the
weight table:

.. code-block:: text

   phase(off)  = floor((off + 1024) / 2048)
   inrange     = -16 <= phase <= 15
   index       = min(max(phase, -16), 15) mod 32

So entry 0 is offset 0, entries 1 to 15 are positive offsets and entries 16
to 31 are the offsets -16/32 to -1/32. An out-of-range phase is clamped to
the nearest end of the table.

``ix(x,s)`` and ``iy(y,s)`` are the indices of offx and offy, and ``iz(c)``
that of offz(c). The sample at center slice c is valid when all of these
hold:

- 1 <= x <= N-2 and 1 <= y <= N-2,
- offx(x,c), offy(y,c) and offz(c) are in range.

Note that the x and y passes of slice s use the phases of slice s, because
their results serve the centers s-1, s and s+1. The valid flag and the z
phase belong to the center slice c.

Section depth rule
^^^^^^^^^^^^^^^^^^

A ray drifts from its bound center as the perspective grid scales. Once its
offset passes half a datum its samples are invalid and the ray stops
accumulating. To keep every ray of a section valid, you choose D so that
\|offx\| and \|offy\| stay below 31744 (15.5/32 of a datum) for every center of
the window at c = D-2. For the eye model above with the eye over the window
(\|x - xe\| <= N), that is D <= 2 + 31744 E / (65536 N) at zero X_OFFSET.
At level 0 with the eye 128 slices away this allows D <= 2 + 0.97, so
perspective sections at level 0 are kept to three slices, and the level is
raised as the grid scales (section 3.3 of the paper).

Pipeline
--------

Every voxel beat, and every flush beat, advances the convolver by one
position. Each position passes through a fixed pipeline of 24 stages, one
cycle each. Stage 0 is the cycle in which the beat is registered at the
ingress, and stage 23 is the cycle in which the accumulator write of the
sample that the beat completes is presented at the SRAM pins. The latency is
23 cycles at every level and every LANES, whatever the gaps in the voxel
stream.

A beat completes the samples of one earlier beat position. The x pass of
position p needs datum x+1, which arrives with beat p+1, and the y pass of a
line needs the next line. Beat g of a section (counting flush beats)
therefore completes the sample position q = g - N/LANES - 1. The line delay
and the slice memories hold data, and add no latency. At the end of a section
N/LANES + 1 flush beats of zero data complete the last line and the last
beat. In the first N/LANES + 1 beats of a section the pipeline completes no
position.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - Voxel beat registered at the west edge
   * - 1
     - Lane split, x-1 and x+1 neighbors over the lane links, zero at line ends
   * - 2 to 4
     - x pass: products, sum, rounding and saturation
   * - 5
     - Line delay read and write
   * - 6 to 8
     - y pass
   * - 9
     - Slice memories read (slices s-1 and s-2 of the position)
   * - 10
     - Read data registered in the pin channel
   * - 11
     - Slice s written (at LANES = 8, stage 10); the west channel's read
       words cross to the east channel of their tier
   * - 12
     - Read words of the tier selected in its east channel and carried to
       the lanes
   * - 13 to 15
     - z pass
   * - 16 to 19
     - Transport to the accumulator memories
   * - 20
     - Accumulator read (stage 19 in the case below)
   * - 21 to 22
     - 1-A, two products, sum, rounding and saturation
   * - 23
     - Accumulator write

Logic may move between stages to balance them, but no stage is added or
removed. The ingress schedule, the compositor's write-back order and the
memory-side prefetch all depend on this latency.

Line delays
^^^^^^^^^^^

Each lane holds two line delays of X results, each of N/LANES entries at the
section's level (16, 8, 4 or 2 at LANES = 4). They are circular buffers that
one pointer addresses for both reading and writing, and the pointer wraps at
the level's length (section 4.3 of the paper).

Memories
--------

All twelve memories are ``fakeram_256x128``: 256 words of 128 bits, one
read-write port, no write mask. Each stands behind the wrapper
``sram_256x128``, whose clock is gated by its access enable. A memory sees a
read and a write of one position at fixed stages, so the schedule below
proves that no gap pattern in the voxel stream can make two accesses meet on
one port.

Positions q of a slice are numbered 0 to B-1. The memory phase of q is
q mod P, where P is 4 at LANES = 2 and 4, and 2 at LANES = 8. Because B and
D x B are multiples of P, phases follow each other cyclically through
slices and sections, so two positions on one memory are at least P beats and
P cycles apart.

.. list-table:: Word placement
   :header-rows: 1

   * - LANES
     - Memories of position q
     - Address
     - Part of the word
   * - 2
     - phase q mod 4
     - q >> 3
     - half (q >> 2) & 1, 50 bits each
   * - 4
     - phase q mod 4
     - q >> 2
     - whole word
   * - 8
     - phase q mod 2, lanes 0 to 3 and 4 to 7 on two memories
     - q >> 1
     - whole word

Slice memories
^^^^^^^^^^^^^^

Eight memories hold the y-pass results of the two previous slices. A lane's
entry is 25 bits: the valid flag of the sample, then Y of c (12 bits), then Y
of a (12 bits). At LANES = 4 a word holds one position in 100 of its 128
bits. The memories form four pairs, one for each phase (two phases of two
lane halves at LANES = 8). Within a pair, memory s mod 2 holds slice s.

For position q of slice s, both memories of its pair are read at stage 9,
giving slices s-1 and s-2. Slice s is written over slice s-2 at stage 11
(stage 10 at LANES = 8). At LANES = 2 the write carries the other half of the
word from the read.

- No two accesses meet. The next position on the same memory arrives at least
  P cycles later, so its accesses start at stage 9 + P, after stage 11 for
  P = 4 and after stage 10 for P = 2.
- A slice never reads a word before the previous slice has written it,
  because the same position of the next slice comes at least B >= 8 cycles
  later, and the write is at most two stages after the read.
- At LANES = 2 the read of position q+4, which shares a word with q, comes
  after the write of q, so the merged half is never stale.

The valid flag is computed while slice c streams in and is stored with its
Y word, so the z pass of center c reads it with Y(c). The z phase of c is
kept in a register for one slice.

Accumulator memories
^^^^^^^^^^^^^^^^^^^^

Four memories hold the accumulators. A lane's entry is {C, A}, 24 bits. At
LANES = 4 memory q mod 4 holds position q, so a word is one beat of all
lanes and every sample is written at its own stage 23.

The read is at stage 20 and the write at stage 23. At the first composited
slice the read value of the position is replaced by zero.

- At P = 4 the next position on the same memory reads at stage 20 at least 4
  cycles later, after the write at stage 23, and no read and write meet.
- At P = 2 (LANES = 8) the read of position q+2 would meet the write of q
  when q+2 arrives exactly 3 cycles after q. In that case the read is issued
  one cycle early, at stage 19, and its data is held for a cycle. The earlier
  cycle is free, because q has read two cycles before, and q-2 arrives at
  least 2 cycles before q and so writes at least one cycle before.
- At LANES = 2 the write carries the other half of the word as read at
  stage 20. Position q+4 reads after q has written, and q-4 has written before
  q reads, so no half is lost.
- The next slice reads a word at least B >= 8 cycles after the previous
  slice has read it, and so after its write.

Readout and section overlap
---------------------------

When the last flush beat of a section has passed stage 23, the readout reads
the accumulators in raster order, one position per beat, with ``pix_last``
on position B-1. The readout keeps its own copy of the section's level.

The next section can start meanwhile. Its first two slices only fill the
slice memories and never touch the accumulators. The ingress holds
``vox_ready`` low before any beat that completes a composited position (and
before a flush beat) while an earlier readout has not issued all of its
reads. Reads and composites therefore never share an accumulator memory,
and a section can never overwrite rays that are still to be read.

With back-to-back level-0 sections and the pixel stream never held, the
readout of 1,024 words ends long before the next section's third slice, and
``vox_ready`` never drops. Short coarse sections after a level-0 section wait
for its readout instead (1,024 cycles).

Geometry set and commit
-----------------------

The geometry registers form a shadow set that you can write at any time. A
write of 1 to CONTROL.COMMIT copies the shadow set into the pending set and
sets STATUS.PENDING. A section's first beat copies the pending set into the
active set and clears PENDING, both at the ``clk`` edge at which the beat is
transferred. A commit that the core takes in any later cycle, the next one
included, is taken as the set of the next section. Before a section's first
beat ``vox_ready`` is low until a set is pending, so every section runs with
one complete set. A commit while a set is already pending ends with ERROR.

The weight tables have one copy. A table write while a section is active
ends with ERROR and changes nothing, so you write tables between sections.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 667 ps (1.5 GHz grade) or 625 ps (1.6 GHz grade)
     - Everything except the AHB slave
   * - ``hclk``
     - 2.5 ns, asynchronous to ``clk``
     - AHB slave and its half of the handshake
   * - shift clock on ``clk``
     - 10 ns
     - Scan shift, all flops on ``clk`` through the test clock mux

The configuration registers and the weight tables are in the core domain,
because every lane reads them every cycle. An AHB access crosses by a
four-phase request and acknowledge handshake with two-flop synchronizers.
The data, address and response words are held stable while they cross, and
are qualified by the synchronized request or acknowledge.

Speed grades
^^^^^^^^^^^^

The 1.6 GHz grade serves an accelerator whose volume store is HBM3 at
6.4 Gb/s per pin. Half a pseudo-channel, 16 pins, then carries 102.4 Gb/s,
which is one 64-bit voxel beat (four 16-bit voxels) per cycle at 1.6 GHz, so
the core clock is 625 ps. The 1.5 GHz grade stays at 667 ps. Both grades
are the same final database, judged under its own sign-off configuration
(``signoff/saltpan_vrc.toml`` and ``signoff/saltpan_vrc_1g6.toml``).

Only the core period differs. ``constraints/func.sdc`` takes it from
``CORE_PERIOD_PS`` (667 or 625), and the core clock and every bound of one
core period follow it: scan in and out, both resets and both crossing
directions. Everything else is the same in both grades:

- 5% OCV, and 20 ps of setup and 10 ps of hold uncertainty
- ``hclk`` at 2.5 ns and scan shift at 100 MHz
- the port budgets, in absolute time: voxel 300 ps, pixel 267 ps, AHB and
  scan 1.25 ns, because the memory controller and the warp unit keep their
  own output and input times
- the outline, keep-out, pins and pin order, signals on M1 to M7, and static
  IR drop within 3% with each SRAM at 3 mW
- the cell ceiling and the throughput of one level-0 slice per 1,024 cycles
- function, cycle for cycle, and the latency of exactly 23 cycles at every
  level

.. list-table:: Targets of the 1.6 GHz grade
   :header-rows: 1

   * - Target
     - Value
   * - Setup at SS and hold at SS and FF
     - met at 625 ps with the margins above
   * - Power on the workload at TT, at 625 ps
     - at most 95.0 mW
   * - Stage balance
     - every arithmetic stage within 125 ps (a fifth of the period) of the
       others, on the routed database
   * - Fanout of datapath registers
     - at most 24 sinks, placed
   * - SLVT share
     - at most 35% of cells
   * - Latency
     - exactly 23 cycles at every level
   * - Scan
     - 16 chains, balanced within one flop
   * - Keep-out
     - no cell, pin or M1 to M7 shape

From run ``018``'s split, the faster clock alone takes the workload's power
from 87.86 mW to about 91.5 mW: the standard cells' 37.05 mW and the SRAM
models' 14.8 mW of dynamic power scale by 1.067, and the 36 mW static SRAM
estimate stays. That leaves about 3.5 mW for what the speed itself costs.

Resets
------

Each domain has its own active-low reset, ``rst_n`` for the core and
``hresetn`` for the fabric. Each is asserted asynchronously and released
through a two-flop synchronizer in its own domain. Control state is reset,
datapath registers and the weight tables are not. The geometry registers
are reset to zero and no set is pending.

``vox_ready`` and ``pix_valid`` are forced low at their pins by the core
reset synchronizer's asynchronous output, because the flops behind them have
only a synchronous reset. A core reset abandons the section and the readout
in progress.

The core half of the handshake is held in reset until its synchronizer
shows that the fabric half has dropped its request. The fabric half takes
the core's ready level through a two-flop synchronizer that the core reset
synchronizer's output clears at once, so that a core reset of any width
reaches the fabric half, even one that spans no ``clk`` edge. That output
rises at the second ``clk`` edge after ``rst_n`` rises, after the ready flop
has been reset, so what the synchronizer shows afterwards comes from the
core after the reset. Where ``rst_n`` falls within a setup time of a
``clk`` edge, the two can meet, and the synchronizer may show the old level
for one ``hclk`` cycle. A request needs both that level and its retimed copy
below, which never both hold the old level. The cleared level changes between ``hclk`` edges, so
it feeds only the request flop, which it drops at the next edge, and a
second two-flop stage retimes it for the decisions to accept, hold, answer
and refuse an access. An access that the fabric half accepts before the
retimed level has fallen raises no request and ends with ERROR, and the
fabric half raises a new request only on a ready level that has risen again
after the reset. The core half raises its ready level only once its request
synchronizer shows the request low, so no request from before the reset is
performed after it. A fabric reset alone leaves a running section and its
readout untouched.

Modes, scan and clock gating
----------------------------

The modes are ``func`` and ``shift``. In ``func`` both ``test_mode`` and
``scan_en`` are 0. In ``shift`` ``test_mode`` is 1 and the fabric-domain
flops are clocked from ``clk`` through the clock-mux wrapper
``clock_mux``, so all flops shift on one clock and need no lockup latches.

The flow swaps every flop with a synchronous or no reset for a scan flop
after the floorplan and stitches 16 chains by placement, balanced within one
flop, from ``scan_in[k]`` to ``scan_out[k]`` on the south edge. ASAP7 scan
flops have no asynchronous reset, so the synchronizers (asynchronous reset
flops) stay out of the chains, and the reset synchronizers have a
test-mode bypass.

Clock gates are ICG cells behind the wrapper ``clock_gate``. There is one
for each lane's stage group, enabled by the valid bit of that group's
position, and one for each memory, enabled by its access. Registers that
hold their value for many cycles have gates of their own, listed below.
``scan_en`` drives the test enable of every gate, so all of them pass the
clock while shifting, and the enable registers are in the chains.

Clock gating for power
^^^^^^^^^^^^^^^^^^^^^^

Release 1.2 spent 49.3 mW of standard-cell power on the workload at TT
(flops 28.7 mW, clock buffers 10.3, clock gates 0.1, other logic 10.2), and
most of the flops' share went to clock pins of registers that held their
value. The gates below stop those edges. Each gate sits in the tree ahead of
its own flops, and its enable comes from registers through at most a short
decode.

.. list-table:: Gated register groups
   :header-rows: 1
   :widths: 22 9 13 31 25

   * - Group
     - Flops
     - Gates
     - Enable
     - Next state
   * - Weight table entries (``pos_weight_gen``)
     - 2,592
     - 96, one per entry
     - ``table_write`` (a write that the core accepts, never during a
       section) decoded with the table and the entry index
     - Unchanged, the hold multiplexer becomes the enable
   * - Line-delay entries (each ``lane_conv``)
     - 3,136
     - 64, one per entry
     - ``valid[5]`` and ``pointer_copy`` equal to the entry
     - Unchanged, the hold multiplexer becomes the enable
   * - Section steps and drifts (``pos_weight_gen``)
     - 288
     - 1
     - ``load``, which is 1 outside a section and at a section's last beat
     - Unchanged
   * - Shadow registers, pending set and response (``ahb_regs_core``)
     - 335
     - 12, one per shadow register, one for the pending set and one for
       the response
     - A write to the register's address or the core reset (shadow),
       ``commit`` (pending set), ``perform`` (response)
     - Unchanged
   * - y and z tap copies (``pos_weight_gen``)
     - 720
     - 8, one per lane and pass
     - Registers ``y_copy_enable`` and ``z_copy_enable``
     - The copy holds where it used to reload the same value

The pending set and the response have no reset, and the shadow registers'
synchronous reset is part of their gates' enable, so none of these
registers changes its next state. These 181 gates join the 44 of the stage
groups and memories.

A tap copy's enable register is set one cycle ahead of the copy's edge. It
is 1 when the index at the copy's stage changes at the next edge, when the
copy's table was written in the cycle before, and in every cycle outside a
section. The copy then reloads whenever its table entry can differ from the
value that it holds, and in every cycle between sections and after a reset,
so it is fresh at the first beat. The copies are the only registers that
take a different value from release 1.2's in some cycles. In functional
mode no output can see the difference, because a held copy equals the value
that a reload would give. The lockstep check (``tests/lockstep``) compares
the outputs of both RTLs in every cycle of every bench run. The other
groups keep release 1.2's next state register by register, and the
equivalence tool compares them.

The x tap copies stay on the free clock. Their index moves with the x
phase of each lane, which changes from beat to beat in a perspective
section, so their saving depends on the projection. Registers are not held
in idle stages either. Every stage group already has its gate, and the
workload runs level 0 with few idle cycles.

The saving of a group is the clock-pin power of its flops on the edges that
its gate stops, plus the part of the tree that sits below the gate. The
tree above the gates keeps running, and the gates, enable registers and
decoders add power of their own.

.. list-table:: Saving on the workload at TT, standard cells
   :header-rows: 1

   * - Group
     - Release 1.2 layout, run ``015`` (mW)
     - Clock edges kept
     - Saving, measured in run ``016`` (mW)
   * - Weight tables
     - 6.82
     - Accepted table writes
     - 6.53
   * - Line delays
     - 6.58
     - 1 in 16 while the line stage runs at level 0
     - 4.75
   * - y and z tap copies
     - 2.22
     - Once per line or slice, and between sections
     - 1.54
   * - Other units, by the tree above the gates and the enable logic
     -
     -
     - -2.66
   * - Section steps and drifts, shadow, pending and response registers
     - about 1.5 by their share of flops
     - Loads and AHB accesses
     - about 0.7 expected

Run ``016`` gated the first three groups and measured 39.1 mW, against the
limit of 44.18 mW for the standard cells that the power target leaves.

Timing of the gated groups
^^^^^^^^^^^^^^^^^^^^^^^^^^

A gate delays the clock edge of its flops by its own delay (about 30 ps at
TT), and the tree builder balances that against the ungated leaves by
starting the gated branch higher in the tree. Each group's flops must see
the clock late enough for the paths that they capture and early enough for
those that they launch.

.. list-table::
   :header-rows: 1

   * - Group
     - Launches
     - Captures
   * - Weight table entries
     - Table to tap copy
     - AHB write data, between sections
   * - Line-delay entries
     - Stage 6 (``lower_s6``, ``middle_s6``)
     - Stage 5 (``x_s5``) and the far word from the near entry
   * - y and z tap copies
     - Stages 7 and 14, behind the ``y_clk`` and ``z_clk`` gates
     - Table to tap copy
   * - Section and AHB registers
     - Position generator loads
     - AHB request words

The tap copies launch stages 7 and 14, the worst routed stages of the
release 1.0 layout that releases 1.1 and 1.2 kept (+16.6 ps and +16.2 ps),
so a copy edge that comes late costs those stages directly, and one that
comes early costs the table-to-copy paths. Both ends are judged by setup
and hold at sign-off with the specification's margins. The run records give
the slack of stages 3, 7 and 14 and of the table-to-copy paths before and
after (``scripts/report_gated_paths.tcl``).

The enables add loads: ``table_write`` and the table index reach the 96
entry decoders, and each lane's ``valid[5]`` and ``pointer_copy`` its 16
entry decoders. The fanout target of 24 sinks counts those loads, and the
flow buffers them. The enables go to gate pins that see the clock earlier
than the flops do, and setup and hold at sign-off include those clock
gating checks.

Floorplan and clocking
----------------------

The outline is 1.5:1 wide. Its core area is the synthesized standard-cell
area plus the twelve SRAMs (12 x 16.72 x 84.0 = 16,854 um2) over 64%, plus
the part of the keep-out that lies over the core. The keep-out is a square
at the north-east corner of the die, the block's boundary in its LEF, with a
side of one fifth of the die height, measured from the die's corner. It
holds no cells, no pins and no M1 to M7 shapes, its margins outside the core
included, so that the chip can place its process and thermal monitor there.
Only the M8 and M9 mesh crosses it. With a die of H + 4.32 um by W + 6.48 um
and W = 1.5 H, the core satisfies
1.5 H^2 = (cell area + SRAM area) / 0.64 + (s - 3.24)(s - 2.16), where
s = (H + 4.32) / 5 is the keep-out side.

.. list-table:: Outline
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized standard-cell area of the frozen RTL
     - 10,569 um2
   * - Cells and SRAMs over 64%
     - 42,848 um2
   * - Core height from the rule
     - 171.1 um
   * - Core height, rounded up to 2.16 um (rows and M4 tracks)
     - 172.8 um
   * - Core width
     - 259.2 um
   * - Die, with 3.24 um and 2.16 um margins
     - 265.68 x 177.12 um
   * - Keep-out side, a fifth of 177.12 um (656 sites)
     - 35.424 um
   * - Keep-out, from the die corner
     - (230.256, 141.696) to (265.68, 177.12) um
   * - Keep-out over the core
     - 32.184 x 33.264 um = 1,070.6 um2
   * - Core less the keep-out
     - 43,719.2 um2
   * - Starting utilization over the core less the keep-out
     - 62.7%

The outline is frozen with the RTL at a die of 265.68 x 177.12 um
(47,057 um2) and a core of 259.2 x 172.8 um.

The keep-out's south edge at y = 141.696 um falls 0.216 um into the row
from 141.48 to 141.75 um, between that row's VSS rail (141.48 um), which
stays whole, and its VDD rail (141.75 um), which lies inside the keep-out.
The keep-out covers the row's top 0.054 um, so that row holds no cell east
of x = 230.256 um and no cell draws current from a rail that the keep-out
cuts. No row is left empty beside it.

The two stacked slice tiers take 2 x 84.0 um of the 172.8 um, which leaves
4.8 um between them. A tier is 92.8 um wide: four memories of 16.72 um and
two pin channels of 12.96 um.

The SRAMs are 84 um tall, half the core height, so they set the
arrangement. The slice memories stand at the west edge in two tiers of
four, one at the north edge and one at the south edge. Within a tier the two
memories of one phase face each other across a pin channel (orientations MY
and R0), and each channel holds that phase's read and write registers. The
pin channels of stacked tiers are closed at both ends, so every net leaves
eastward over the memories on M6, the only horizontal layer there (about
885 usable tracks across a tier). Each tier therefore takes one write word
at its east edge for both of its channels, and its east channel selects
the read words of the phase that was read, so about 100 write, 200 read and
a few dozen address and control bits cross each tier. The accumulator
memories form one tier of four against the east edge below the keep-out,
arranged in the same way with channels open at both ends. The convolver
lanes lie as horizontal bands between the two groups, the compositors at
the accumulator tier, and the register file, tables and position generator
in the south-east, next to the AHB pins.

The voxel pins are on the west edge (M6), the pixel pins on the east edge
below the keep-out (M4 and M6) and the AHB and scan pins on the south edge
(M5 and M7). Signals use M2 to M7. The power grid has M1 and M2 rails, M5
and M6 straps and an M7 to M9 mesh, with the supply pins on M9.

Clock trees
^^^^^^^^^^^

The ``clk`` tree reaches about 15,000 registers, the 225 clock gates and,
behind their gates, the twelve SRAM clock pins. The SRAMs hang on the
register tree, not on a tree of their own, so that their read data and the
channel registers see the same edge. The placer puts each clock gate among
its flops, and the tree builder gives each gate a subtree of its own and
balances the gated branches against the free leaves, so a gate sits about
one buffer level above the leaf buffers of the free registers. The
accumulator memories' gates hang two buffers higher, so that their read
data starts stage 22 earlier. The 181 gates for power leave the top of the
tree running and stop the 853 buffers below them whenever their groups
hold. The targets follow from the sign-off
limits and the stage budget:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Target
     - Reason
   * - Skew between registers
     - 30 ps
     - Port registers must lie within 30 ps of the mean arrival
   * - Clock-pin slew at TT
     - 60 ps
     - Kit limit for clock pins
   * - Insertion delay
     - about 300 ps
     - A buffer tree on M5 across 259 um; the 5% derate on it costs the
       stage budget about 30 ps
   * - ``hclk`` tree
     - skew 30 ps
     - The fabric half has a few hundred registers behind the test clock mux

Stage budget
^^^^^^^^^^^^

Every arithmetic stage is budgeted at about 410 ps of LVT logic at SS:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 667
   * - Setup uncertainty
     - -20
   * - Scan flop clock-to-output at SS
     - -112
   * - Setup time
     - -25
   * - 5% late derate on data, and on the clock path difference
     - -35 to -55
   * - Wire
     - -20
   * - Logic
     - about 410

SLVT cells are used only where placed timing shows the need, within the
limit of 35% of cells. The worst path of each arithmetic stage of the
convolvers and the compositor must lie within a fifth of the period of the
others on the routed database: 133 ps at 667 ps, 125 ps at 625 ps. At 625 ps
the budget loses 42 ps of logic, which leaves about 370 ps.

Speed plan for 625 ps
^^^^^^^^^^^^^^^^^^^^^

Release 2.1's final database, built for 667 ps, misses 625 ps by 19.6 ps at
SS, with 169 of 32,263 endpoints failing and 945.9 ps of total negative slack
(run ``021``). Hold is unchanged (+9.0 ps at FF). Every failing path is short
of the period by less than the 42 ps that the faster clock takes, and none is
limited by wire or by clock skew: wires add 2 to 5 ps on the arithmetic
paths, and launch and capture clocks agree within 10 ps once the common
path's pessimism is removed. The cause is logic depth and cell size on a
netlist and layout that synthesis and repair sized for 667 ps.

.. list-table:: Failing paths of release 2.1 at 625 ps, and the plan (run ``021``)
   :header-rows: 1

   * - Stage or group
     - Endpoints failing, worst
     - Cause
     - Fix and expected gain
   * - Stage 7, y products (from the y tap copies)
     - 44, -19.6 ps
     - 16 cells, 496 ps of cell delay, 2.7 ps of wire
     - synthesis and repair at 625 ps: sizing and SLVT on the partial-product
       and carry-save cells; 20 to 30 ps
   * - Stage 14, z products
     - 41, -16.6 ps
     - as stage 7
     - as stage 7
   * - Stage 22, accumulator read into the compositor product
     - 34, -17.3 ps
     - SRAM access with its 10% derate, then 14 cells and 19.5 ps of wire
     - sizing after the memory, and placement of the product registers
       toward the accumulator memories under timing at 625 ps; 20 ps
   * - Stages 3 and 4, x products and sums
     - 22, -10.6 ps
     - 16 to 17 cells, under 2 ps of wire
     - as stage 7; 15 ps
   * - ``pix_ready`` into the pixel buffer entries
     - 11, -13.6 ps
     - 267 ps input budget, then 10 cells and 15.8 ps of wire to the
       entry enables
     - buffering and sizing of the enable tree at 625 ps; 15 ps
   * - Position generator, x line to x current
     - 3, -10.3 ps
     - 13 cells
     - sizing; 10 ps
   * - Stages 15, 21 and 23
     - 5, -7.9 ps
     - 12 to 14 cells
     - sizing; 10 ps

The levers were taken in this order. Moving logic between stages, or
carry-save and precomputation changes, were not needed: each would move
logic across the generator and the lanes (stage 7 takes the generator's tap
copies) or across the accumulator channels and the compositors (stage 22),
which changes both units' ports and needs a group proof against release
2.1's RTL. No stage needs a new register, so the latency stays 23. The
layout is built again at 625 ps on the same outline and floorplan, with
synthesis and every repair step targeting 625 ps, and with SLVT allowed up
to the 35% cap. Useful skew is not used. The expected power cost is under
1 mW of the 3.5 mW (resized cells and SLVT leakage), before spare and decap
cells. The RTL is release 2.1's.


Fanout
^^^^^^

Weights, phases, the level and the valid flags are registered per lane and
per channel. A y or z weight bit drives 12 partial-product gates in one
channel, and the scan flop's single output also drives the next scan input,
so each copy has about 13 sinks. Synthesis keeps these copies. Further
copies are made from placed timing, and no datapath register may drive more
than 24 sinks in the placed design.
