Saltpan-VRC interface
=====================

This document gives everything that you see at the ports and registers of
``saltpan_vrc``, and the outcome wherever two requests can meet on one
address or resource. The arithmetic behind the pixel values is in the
Saltpan-VRC specification. Widths are given for LANES = 4.

It describes the RTL in ``rtl/``, which behaves at its ports exactly as
releases 1.1 and 1.2 do, cycle for cycle. Release 1.0 differed in one
point: STATUS.PENDING cleared one ``clk`` edge after a section's first
beat, so a COMMIT that the core took in the cycle after that beat ended
with ERROR.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - Core clock, 1.5 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - Core reset, active low
   * - ``vox_valid``
     - in
     - 1
     - ``clk``
     - west
     - Voxel beat valid
   * - ``vox_ready``
     - out
     - 1
     - ``clk``
     - west
     - Voxel beat accepted when both are high
   * - ``vox_data``
     - in
     - 64
     - ``clk``
     - west
     - Datum of lane j in bits 16j+15 to 16j: c in the upper byte, a in the lower
   * - ``pix_valid``
     - out
     - 1
     - ``clk``
     - east
     - Pixel beat valid
   * - ``pix_ready``
     - in
     - 1
     - ``clk``
     - east
     - Pixel beat taken when both are high
   * - ``pix_last``
     - out
     - 1
     - ``clk``
     - east
     - Last beat of a section's readout
   * - ``pix_data``
     - out
     - 96
     - ``clk``
     - east
     - Ray of lane j in bits 24j+23 to 24j: C in the upper 12 bits, A in the lower 12
   * - ``hclk``
     - in
     - 1
     -
     - south
     - Fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - south
     - Fabric reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``hclk``
     - south
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - ``hclk``
     - south
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in scan shift, 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - south
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - ``clk``
     - south
     - Scan chains 0 to 15

Voxel stream
------------

A beat is transferred on a rising edge of ``clk`` at which ``vox_valid`` and
``vox_ready`` are both high. The source must hold a beat until it is taken,
and may insert gaps of any length. ``vox_ready`` never depends on
``vox_valid`` in the same cycle. Each section is D x B beats in the order
given in the specification (Sections and levels) with no header, so the
block counts beats against the active geometry.

``vox_ready`` is low:

- while ``rst_n`` is low, at once and without a clock edge,
- before a section's first beat until a geometry set is pending,
- during the N/LANES + 1 flush cycles at the end of each section,
- before a beat that completes a composited position, while the readout of
  an earlier section has not issued all its reads.

Pixel stream
------------

After each section the block sends B beats in raster order of the rays.
Beat r holds the rays of line r / (N/LANES) and data (r mod (N/LANES)) x
LANES + j. ``pix_last`` is high on beat B-1. A beat is taken on a rising edge
of ``clk`` at which ``pix_valid`` and ``pix_ready`` are both high. Once
``pix_valid`` is high it stays high, with ``pix_data`` and ``pix_last``
unchanged, until the beat is taken. ``pix_ready`` may fall at any time,
including while the readout overlaps the next section. Holding the pixel
stream back never delays the next section's first 2B + N/LANES + 1 beats
(its first two slices, the first line of the third slice and one beat
more). The beat after them completes the first composited position.

AHB-Lite slave
--------------

The slave takes 32-bit transfers (``ahb_hsize`` = 2) at word-aligned
addresses. A transfer starts when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high. IDLE and BUSY transfers get a zero-wait OKAY. A
valid transfer holds ``ahb_hreadyout`` low for the crossing into the core
domain, four to eight ``hclk`` cycles with ``clk`` at 625 or 667 ps, and
then ends with OKAY or ERROR. It is four or five cycles when every
synchronizer resolves at its first edge. Only a reset during the access,
which ends it sooner, and a stopped ``clk`` take it outside that range. ``ahb_hrdata`` is
valid in the last cycle of an OKAY read. ERROR is the usual two-cycle
response, ``ahb_hresp`` high first with ``ahb_hreadyout`` low and then with
it high.

A transfer ends with ERROR and has no effect when:

- its address is not in the map below, its ``ahb_hsize`` is not 2, or its
  address is not word aligned,
- it writes ID or STATUS,
- it writes a table entry while STATUS.ACTIVE is 1,
- it writes 1 to CONTROL.COMMIT while STATUS.PENDING is 1, or while DEPTH is
  outside 3 to 256,
- the core is in reset or its reset has not yet been seen released (see
  Resets),
- the fabric half is in reset, which includes an access sampled at the
  first or second ``hclk`` edge after ``hresetn`` rises.

The fabric half decides the address, size, read-only and reset cases in the
address phase, and answers them with ERROR at once, without a crossing. It
sees a core reset of any width through the core's ready level, which
reaches it up to two ``hclk`` cycles after ``rst_n`` falls. An access
sampled up to then may wait and then end with ERROR, without effect. The
table and COMMIT cases depend on core state, so they are decided in the
core and answered after the crossing's wait states, like an OKAY.

Keep ``clk`` running while you access the block. While ``clk`` is stopped,
an access may wait until ``clk`` runs again.

The slave reads only ``ahb_htrans[1]``, so NONSEQ and SEQ are alike, and
IDLE and BUSY are alike. Bits 31 to 27 of ``ahb_hwdata`` are not read.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - R
     - 0x53560100 + LANES
     - Block identity and LANES
   * - 0x004
     - CONTROL
     - W
     - 0
     - Bit 0 COMMIT, write 1 to commit the shadow geometry. Bits 31 to 1
       are ignored. Reads 0
   * - 0x008
     - STATUS
     - R
     - 0
     - Bit 0 PENDING, bit 1 ACTIVE, bit 2 READOUT, bits 31 to 16 SECTIONS
   * - 0x010
     - LEVEL
     - RW
     - 0
     - Bits 1 to 0, resolution level
   * - 0x014
     - DEPTH
     - RW
     - 0
     - Bits 8 to 0, slices per section, 3 to 256
   * - 0x020
     - X_OFFSET
     - RW
     - 0
     - Bits 15 to 0, signed, 2^-16 datum
   * - 0x024
     - X_DRIFT
     - RW
     - 0
     - Bits 19 to 0, signed, 2^-16 datum per slice
   * - 0x028
     - X_SLOPE
     - RW
     - 0
     - Bits 15 to 0, signed, 2^-16 datum per slice and datum
   * - 0x030 to 0x038
     - Y_OFFSET, Y_DRIFT, Y_SLOPE
     - RW
     - 0
     - As for x
   * - 0x040
     - Z_OFFSET
     - RW
     - 0
     - Bits 15 to 0, signed
   * - 0x044
     - Z_DRIFT
     - RW
     - 0
     - Bits 19 to 0, signed
   * - 0x400 + 4e
     - X_TABLE[e]
     - RW
     - none
     - Entry e = 0 to 31: bits 26 to 18 tap t2, 17 to 9 tap t1, 8 to 0 tap t0, each u1.8
   * - 0x480 + 4e
     - Y_TABLE[e]
     - RW
     - none
     - As X_TABLE
   * - 0x500 + 4e
     - Z_TABLE[e]
     - RW
     - none
     - As X_TABLE

Signed fields read back sign-extended to 32 bits, and unused bits read 0.
The geometry registers (LEVEL to Z_DRIFT) are the shadow set. Reads return
the shadow set, never the active one. The tables are not reset and hold
their contents through either reset.

STATUS
^^^^^^

STATUS.PENDING is 1 while a committed set waits for its section's first
beat. STATUS.ACTIVE is 1 from the cycle after a section's first beat until
its last flush beat has passed stage 23. STATUS.READOUT is 1 while a readout
has reads left to issue. STATUS.SECTIONS counts the readouts that have sent
``pix_last``, modulo 65536.

The core samples all fields of a STATUS read in one ``clk`` cycle, which
lies after the read's address phase and before its last cycle, so the bits
of one read always belong together. The table gives the rising edge of
``clk`` at which each field changes. A read sees the new value when the
core samples it after that edge. The edge of a beat is the edge at which
the beat is transferred.

.. list-table::
   :header-rows: 1

   * - Field
     - Set or counted at
     - Cleared at
   * - PENDING
     - The end of the cycle in which the core takes a COMMIT
     - The edge of the section's first beat, at which ACTIVE is set, so no
       read sees PENDING and ACTIVE both 1 because of a section start
   * - ACTIVE
     - The edge of the section's first beat
     - The (N/LANES + 25)th edge after the edge of the section's last voxel
       beat, or later if an earlier readout holds the flush back. ACTIVE
       stays 1 when the next section's first beat comes earlier
   * - READOUT
     - The (N/LANES + 1)th edge after the edge of the section's last voxel
       beat, which ends the last flush beat, while ACTIVE is still 1
     - The end of the cycle in which the readout issues its last read. At
       most the readout's last three beats are then still to be taken
   * - SECTIONS
     - The edge after the edge of the beat with ``pix_last``
     -

STATUS can therefore read 0 in bits 2 to 0 while up to three beats of the
last readout still wait at the pixel port. To know that every ray of a
section has left the block, wait for SECTIONS to count it.

Requests that meet
------------------

Wherever two requests can meet on one address or resource, the tables below
give the outcome, or state that the order is free.

Register accesses
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two transfers back to back to one address
     - The slave takes one transfer at a time. The address phase of the
       second is accepted in the last cycle of the first, after the core
       has completed the first. A read after a write returns the new value,
       a read before a write the old one, and of two writes the second
       stays
   * - Two COMMITs back to back
     - The first ends with OKAY, the second with ERROR, because the first
       has set PENDING
   * - Write to CONTROL with bits 31 to 1 set
     - Only bit 0 counts. With bit 0 set the write commits (0xFFFFFFFF
       commits). With bit 0 clear it ends with OKAY and changes nothing,
       also while a set is pending
   * - Read of CONTROL
     - OKAY with 0, also while a set is pending
   * - Read of ID or STATUS after a refused write to it
     - The write has no effect. ID reads its constant, STATUS its fields
   * - Shadow register write while a section runs or a set is pending
     - OKAY. The running section and the pending set are unchanged

Geometry and sections
^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - COMMIT while a set is pending
     - ERROR. The pending set is unchanged. PENDING stays 1 up to the edge
       of the first beat of its section
   * - COMMIT in the cycle of a section's first beat
     - ERROR, because the first beat is taken only while a set is pending.
       The section starts with the pending set
   * - COMMIT in the cycle after a section's first beat, or later
     - OKAY. The COMMIT sets PENDING and its set waits for the next section.
       The section that has just started keeps the set that its first beat
       took. A STATUS read that the core samples in the same cycle shows
       ACTIVE 1 and PENDING 0
   * - COMMIT near the end of a section, including the cycle of the last
       flush beat
     - The COMMIT is decided by PENDING and DEPTH alone. If the core takes
       it before the cycle of the last flush beat, ``vox_ready`` rises in
       the cycle after the last flush beat, as for back-to-back sections.
       Otherwise ``vox_ready`` rises in the second cycle after the core
       takes it, which is before the COMMIT's OKAY reaches the bus. The
       flush is never shortened, and no beat of the next section is taken
       before the COMMIT
   * - ``vox_valid`` while no set is pending
     - ``vox_ready`` stays low and no beat is taken. The source may hold the
       beat for any time

Tables
^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table write while STATUS.ACTIVE is 1
     - ERROR, the table is unchanged
   * - Table write while a set is pending and no section is active
     - OKAY. The pending section uses the new entry, because the tables
       have one copy and are read only while a section is active
   * - Table write while only STATUS.READOUT is 1
     - OKAY. The readout does not read the tables
   * - Table write in the cycle in which the core takes a section's first beat
     - The write is decided first: it completes with OKAY and the section
       uses the new entry. Which cycle the write reaches the core in
       depends on the crossing, so the host must not rely on the order
   * - Table read while a section runs
     - OKAY, returns the entry

Accumulators and readout
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Composite read and write of one ray's accumulator
     - The compositor reads a ray's accumulator and writes it back three
       cycles later. The next slice reads that ray at least B cycles later,
       so after the write. Every pixel beat carries the ray after all D-2
       composites of its section, at every level and under any gaps and
       stalls
   * - Readout read and the section's last composite write
     - The readout starts in the cycle after the last flush beat has
       written its ray, so it reads every ray after its last write
   * - Pixel back-pressure during the overlapped readout
     - The next section's first 2B + N/LANES + 1 beats flow. The beat that
       completes its first composited position waits until every read of
       the readout is issued, so at most the readout's last three beats are
       still to be taken at the edge that takes it
   * - Readout of a level-0 section followed by short coarse sections
     - Each readout keeps its own level and length. A later section's
       composited beats wait for it, so no ray is overwritten before it is read
   * - Flush beats while the readout is held
     - The flush of a section follows its composited beats, which already
       waited for the earlier readout, so flush beats never overwrite unread rays

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` falls during a section or a readout
     - ``vox_ready`` and ``pix_valid`` fall at once. The section and the
       readout are abandoned. The geometry registers return to zero, no set
       is pending and SECTIONS is 0. The tables keep their contents
   * - ``rst_n`` falls while a set is pending
     - The set is dropped. STATUS reads 0 and no voxel beat is taken until
       the next COMMIT
   * - ``rst_n`` falls during an AHB access
     - The access ends with ERROR, unless the core had already completed it
       and its acknowledge had crossed, in which case it ends with OKAY. An
       OKAY write has taken effect exactly once. A write that ends with
       ERROR may or may not have taken effect, and is never repeated. An
       access whose address phase is sampled after ``rst_n`` falls is not
       one of these. It ends with ERROR and has no effect
   * - AHB access while ``rst_n`` is low
     - ERROR, without a crossing once the reset has reached the fabric half
       (see AHB-Lite slave)
   * - First AHB access after ``rst_n`` rises
     - ERROR until the core's ready level has crossed to the fabric, which
       takes at most 5 ``clk`` cycles and 5 ``hclk`` cycles, or 3 ``clk``
       cycles and 6 ``hclk`` cycles when ``rst_n`` fell during an access,
       since the core then waits for the request to fall. An access whose
       address phase is sampled at the first ``hclk`` edge after ``rst_n``
       rises always ends with ERROR, and one sampled 8 or more ``hclk``
       cycles later completes normally
   * - First voxel beat after ``rst_n`` rises
     - Not taken until a geometry set has been committed
   * - ``hresetn`` falls during a section
     - The section, the readout and both streams continue unchanged
   * - ``hresetn`` falls while a set is pending
     - The pending set, the geometry registers, STATUS and the tables keep
       their values, and the set starts its section as usual
   * - ``hresetn`` falls during an AHB access
     - The access ends with the two-cycle ERROR, starting at the next
       ``hclk`` edge. A write in it may or may not take effect, and is never
       repeated. After the ERROR, while ``hresetn`` stays low and no
       transfer starts, ``ahb_hreadyout`` is high and ``ahb_hresp`` low
   * - First AHB access after ``hresetn`` rises
     - An access sampled at the first or second ``hclk`` edge after
       ``hresetn`` rises ends with ERROR, and one sampled at the third or
       later completes normally
   * - Both resets low together
     - The order of release is free. Both resets' rows apply, and an access
       completes normally only where both allow it
