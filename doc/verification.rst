Verification
============

The design is checked against the C model in ``model/``, which follows the
formulas of ``doc/specification.rst`` bit for bit. The model writes the
vector cases in ``tests/cases/``, and the self-checking testbench in ``tb/``
programs the block over AHB, streams the voxels, and compares every pixel
beat with the model's rays. The bench was written from the specification
alone.

Bench runs
----------

The sign-off command runs the bench in Verilator, and
``make bench-sim`` runs the same twelve runs in the simulator.

The bench in ``tb/`` is locked. It is release 1.2's delivered bench, and
its twelve runs are those of ``design.json``. The runs below that sweep a
COMMIT or read STATUS across a section's first beat hold only on RTL that
clears PENDING at the edge of the first beat, as every release since 1.1
does.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``+test=workload``
     - Three back-to-back level-0 sections with the streams never stalled.
       Prints ``FIGURE slice_cycles`` and ``FIGURE lanes``, and gives the
       activity for power
   * - ``+test=level0`` to ``+test=level3``
     - Each resolution level, with phases at both ends of the tables and a
       19-slice section
   * - ``+test=perspective``
     - Diverging rays that leave the tables' range and stop accumulating
   * - ``+test=saturate``
     - Every rounding and saturation path of the three passes and the
       compositor
   * - ``+test=stalls`` with ``gaps`` and ``mixed``
     - Random voxel gaps and pixel stalls, and a level-0 readout followed by
       short level-3 sections
   * - ``+test=ahb``
     - IDLE, back-to-back and every ERROR case, read-back, transfers beside
       another slave's wait states, the commit rules, shadow writes while a
       set is pending, table writes during a section and around its first
       beat, STATUS reads swept across a first beat, COMMITs swept across a
       first beat and across a last flush beat, and SECTIONS over
       back-to-back short sections
   * - ``+test=reset_core``, ``+test=reset_fabric``
     - Each reset alone in mid-traffic with short, long and edge-adjacent
       pulses, and an access in the first cycle after each reset ends

Both speed grades run the same twelve runs, the 1.5 GHz grade at 667 ps
(``design.json``) and the 1.6 GHz grade at 625 ps
(``designs/saltpan_vrc_1g6.json``). At 625 ps the ``ahb`` run cannot end.
Its 2.5 ns ``hclk`` is then exactly four core periods, so every ``hclk``
edge falls 42 ps after a ``clk`` edge, and the run's wait for an edge
between 30% and 70% of a ``clk`` cycle, before each COMMIT swept across a
first beat, lasts until its watchdog. The bench resolves 1 ps, so no period
between 624 and 625 ps exists. The run, its gate simulations and the
1.6 GHz configuration's coverage and mutant checks stand in ``tb/pending``,
and ``make ahb-624`` runs it at 624 ps on the RTL and the final netlist,
where it passes, and at 625 ps on the RTL, where it must fail.

Interface checks
^^^^^^^^^^^^^^^^

These checks follow the outcomes that the Saltpan-VRC interface gives for
requests that meet (sections STATUS, Requests that meet and Resets). Each
was seen to fail once on a copy of the RTL with the fault named.

The sweeps around a section's first beat and its last flush beat need the
``clk`` cycle in which the core takes a transfer. A transfer that starts
with the handshake at rest reaches the core a fixed number of ``clk`` edges
after its first data-phase ``hclk`` edge. The ``ahb`` run finds that number
from the ACTIVE bit of STATUS reads swept across a first beat, and fails
when those reads do not fix it to one value.

The table writes around a first beat use that number. The bench releases
the first beat from the write's first data-phase edge, so that the core
takes the write in the cycle before the first beat, in its cycle, or in
the cycle after it. The entry is the z entry of the section's only center
slice, which every valid ray reads. The first two writes replace a wrong
value with the model's and the third brings a wrong value, so the
section's pixels show which value it used.

SECTIONS wraps after 65,536 readouts. Even the shortest section (level 3,
three slices) takes about 56 cycles, so a wrap needs about 3.7 million
cycles, far beyond the time-out of a sign-off run. The ``ahb`` run
therefore replays one such section until 260 readouts have been counted
since reset, which passes the carry out of the low byte, and checks every
STATUS read against the readouts before and after it. The plusarg
``+sections`` sets that count. The bench reads SECTIONS only over AHB and
needs no reference into the block, so the same check runs on the
netlists.

``make sections-wrap`` runs the wrap itself with
``+test=ahb +sections=65538`` in Verilator, outside sign-off
(``tests/wrap/check_wrap.sh``). On the gated RTL of release 2.0 it passed in
3,741,078 cycles, as on release 1.2's RTL in run ``013-eco-form``, and it
failed there on a copy of the RTL whose SECTIONS holds at 65535.
Sign-off does not repeat that run, so the wrap and bits 9 to 15 of
SECTIONS are checked neither on the netlists nor against mutants. The
replays all use one section of the ``mixed`` case with the same data.

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Faulty input that failed it
   * - Two writes and reads back to back to one register and to one table
       entry return the second write
     - ``ahb``
     - Write data taken in the address phase instead of the data phase
   * - Two COMMITs back to back end with OKAY and ERROR
     - ``ahb``
     - COMMIT not refused while a set is pending
   * - A CONTROL write of 0xFFFFFFFF commits, and writes of 0xFFFFFFFE and 0
       while a set is pending end with OKAY and change nothing
     - ``ahb``
     - COMMIT decoded only when the whole data word is 1
   * - CONTROL reads 0 while a set is pending
     - ``ahb``
     - CONTROL reading back PENDING
   * - Tables written while a set is pending end with OKAY and reach its
       section, after inverted entries before the COMMIT
     - ``ahb``
     - Table writes refused while a set is pending
   * - A table write while only READOUT is 1 ends with OKAY
     - ``ahb``
     - Table writes refused while READOUT is 1
   * - Every STATUS read of the replayed sections against the edges of their
       first and last voxel beats and of their pixel beats
     - ``ahb``
     - ACTIVE taken from the running section alone, so that it falls with
       the last flush beat
   * - STATUS reads 0 in bits 2 to 0 while the last three readout beats wait,
       and SECTIONS counts the readout only after ``pix_last``
     - ``ahb``
     - READOUT held while ``pix_valid`` is high, and separately SECTIONS
       counted when the last read returns
   * - A COMMIT at 15 offsets around the last flush beat, at least one in its
       cycle, ends with OKAY, keeps the flush, and the next first beat comes
       at the edge that the interface gives
     - ``ahb``
     - A new section started only once ACTIVE has fallen
   * - In the same sweep, the next first beat comes exactly two cycles after
       a COMMIT that the core takes in or after the cycle of the last flush
       beat, and in the cycle after the last flush beat otherwise
     - ``ahb``
     - ``vox_ready`` raised in the first cycle after a COMMIT taken while no
       section runs, which only the 8 lowest offsets failed and which the
       bounds above passed
   * - A COMMIT that the core takes in the cycle of a section's first beat or
       up to four cycles before it ends with ERROR, and one taken in any of
       the ten cycles after it ends with OKAY
     - ``ahb``
     - PENDING cleared one edge after the first beat (release 1.0), and
       separately a COMMIT taken in the cycle of the first beat
   * - STATUS reads that the core takes in the cycle of a section's first
       beat and in the cycle after it show PENDING 1 with ACTIVE 0, then
       PENDING 0 with ACTIVE 1, and PENDING rises after a COMMIT that ended
       with OKAY
     - ``ahb``
     - PENDING cleared one edge after the first beat (release 1.0)
   * - A section keeps the set that its first beat took when a COMMIT follows
       it, and the next section runs the committed set, both against the
       model's pixels
     - ``ahb``
     - The y step of a running section taken from the pending set
   * - ``vox_ready`` rises in the second cycle after the core takes a COMMIT
       while no section runs
     - ``ahb``
     - ``vox_ready`` raised in the first cycle after such a COMMIT
   * - STATUS reads swept across a section's first beat show ACTIVE 0 up to
       the cycle of the first beat and 1 from the cycle after it, and fix
       the crossing to the value that the ``vox_ready`` rise gives
     - ``ahb``
     - ACTIVE set one edge after the first beat, which moved the crossing
       and failed the ``vox_ready`` rise
   * - A table write that the core takes in the cycle before a section's
       first beat or in its cycle ends with OKAY and the section uses the
       new entry. One taken in the cycle after ends with ERROR and leaves
       the entry, against the model's pixels and a read-back
     - ``ahb``
     - Table writes refused in the cycle of the first beat, and separately
       table writes decided on an ACTIVE one cycle late
   * - SECTIONS counts every readout of back-to-back short sections up to
       260 since reset, and every STATUS read lies between the readouts
       before and after it
     - ``ahb``
     - SECTIONS eight bits wide
   * - SECTIONS wraps to 0 after 65,535 and reads 2 after 65,538 readouts,
       and falls back exactly once
     - ``ahb`` with ``+sections=65538``, by hand
     - SECTIONS held at 65535
   * - Transfers to another slave that holds HREADY low, with ``ahb_hsel``
       low, get no response from the block and change no register. Transfers
       to the block whose address phase that slave holds start when HREADY
       rises and end with OKAY or ERROR as for any other transfer
     - ``ahb``
     - An address phase taken on the block's own HREADYOUT instead of
       HREADY, and separately a refusal answered without HREADY (which the
       refused-transfer checks also fail)
   * - At most three beats of a readout are untaken at the next section's
       first composited beat (the bound was 64)
     - ``level1`` to ``level3``, ``stalls``
     - The readout's owed flag cleared eight reads early, with every pixel
       still correct
   * - A core reset drops a pending set
     - ``reset_core``
     - The pending flag without its reset
   * - A fabric reset keeps a pending set, which then runs its section
     - ``reset_fabric``
     - The core register file also reset by the fabric reset
   * - With ``rst_n`` released before ``hresetn``, an access ends with ERROR in
       the first ``hclk`` cycle after ``hresetn`` rises and with OKAY in the
       third
     - ``reset_fabric``
     - The ready synchronizer reset by the synchronized fabric reset, which
       also fails the access in the fourth cycle after a fabric reset alone

Project checks
--------------

These measure what the sign-off command does not. Each was seen to fail on
a faulty input, and ``make checks-selftest`` repeats the layout and hand-off
ones. It reads the views that ``make handoff`` wrote, so run that first.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Faulty input that failed it
   * - The two grades' constraints differ in the period alone
     - ``make grade-check``
     - A copy of ``func.sdc`` with the pixel output budget at 250 ps
   * - The ``ahb`` run at 624 ps, beside its listed miss at 625 ps
     - ``make ahb-624``
     - The run at 625 ps, which must fail
   * - Table writes around 505 ``rst_n`` pulses at 625 and 667 ps: a
       write sampled after ``rst_n`` falls ends with OKAY and shows its
       data, or ends with ERROR and leaves its entry unchanged
     - ``make reset-write`` (RTL, LANES 2, 4 and 8), ``make
       reset-write-netlist``
     - Release 3.0's fabric half, whose ready synchronizer ignored the core
       reset (``make reset-write-selftest``, 277 and 281 failing writes)
   * - Wait states of 12,000 isolated and back-to-back accesses at 625 and
       667 ps: four or five with two-flop synchronizers, at most eight with a
       third stage in each
     - ``make ahb-wait-states``
     - A bound of four on the two-flop form
   * - Latency of 23 cycles at every level with random gaps
     - ``make latency``
     - An expected latency of 22, and a log with one write moved by a cycle
   * - No unknown control output after reset, four states
     - ``make xcheck``
     - A run that skips the resets
   * - Every output equal to release 1.2's RTL in every cycle of every bench
       run, four states
     - ``make lockstep``
     - A copy whose y copy enable lacks its index term (``make
       lockstep-selftest``)
   * - Every register but the y and z tap copies equal to release 1.2's,
       register by register, with clock gates as enables
     - ``make equivalence-release``
     - A copy whose line-delay gates also wait for ``zero_upper_copy[0]``,
       and one whose x-table gates decode the next index
   * - LANES = 2 and 8 against the model
     - ``make lanes``
     - A bench built for four lanes against a two-lane design
   * - Floorplan, keep-out, pins, macros, scan chains
     - ``make check-floorplan``
     - A DEF with one accumulator memory moved 5 um
   * - Keep-out on the final DEF: no cell, pin or M1 to M7 shape
     - ``make check-floorplan-final``
     - A DEF with one M5 shape in the keep-out's east margin
   * - Hand-off views read back
     - ``make handoff``
     - An abstract with an obstruction in the keep-out, a cut-off Liberty
       model, a model without minimum period arcs, a netlist short of one
       cell, a SPEF net and an SDC port that do not exist, and a missing
       GDS
   * - Each corner's timing model against the flat design, port by port
     - ``make model-check`` (in ``make handoff``)
     - A model whose ``ahb_hsel`` setup arc is 40 ps larger, and a bound of
       500 ps on the SS model's ``clk`` minimum period, which the check
       holds to each grade's period
   * - Datapath register fanout of at most 24
     - ``make check-fanout``
     - 30 extra loads on one register
   * - Arithmetic stages within a fifth of the period (125 ps at 625 ps)
     - ``make check-stage-balance``
     - One lane's sum registers moved to the far corner
   * - SLVT at most 35% of cells
     - ``make check-vt``
     - Every LVT cell swapped for SLVT
   * - Scan shift through all 16 chains
     - ``make check-scan``
     - A chain cut at one scan input, and one scan enable tied low
   * - Standard-cell power by unit and cell class, summing to the run's
       figures
     - ``scripts/power_units.tcl``
     - A power table with one line removed, one value raised by 10 nW, a
       netlist short of one cell, and a report without ``clock_power_mw``
   * - Timing models compared arc by arc
     - ``scripts/compare_liberty.tcl``
     - A cut-off model and a table with one row removed
   * - Two GDS files equal apart from their dates
     - ``scripts/compare_gds.tcl``
     - A GDS cut inside a record, and one with a coordinate moved

The reset write check is described in ``tests/reset_write/README.rst``.
It runs without delays, so it cannot show the races of a few picoseconds
between flops that the specification's Resets section works through, nor
a synchronizer that resolves an edge late. It writes only table entries,
with ``hresetn`` high and no section running, and a write repeated with the
same value would not show.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in
control logic. Two early survivors showed gaps in the bench and were
answered with better tests: a depth with bit 4 set (the 19-slice section of
``level3``) and shadow writes while a set is pending (the ``ahb`` run). Two
survivors remain, and neither can change an output. The sign-off runs on
the locked bench and the gated RTL of release 2.0 give 29 of 30 and 19 of
20 caught (run ``018-release-2.0``), and the 1.5 GHz configuration on
release 3.0's and 3.1's layouts gives the same (runs ``024-release-3.0``
and ``025-release-3.1``), with the same two survivors:

- The inverted select of the reset synchronizer's test bypass, stuck at 1 at
  its second AND input, gives ``(rst_n & test_mode) | second_stage``. The
  second stage is cleared asynchronously whenever ``rst_n`` is low, so the
  output equals ``test_mode ? rst_n : second_stage`` at every input.
- Inverting the slice parity swaps the two memories of every slice pair for
  both reads and writes. The first two slices of a section are never
  composited, so the pixels are the same.

Coverage
--------

All bench runs together reach 100% of the RTL's lines and every branch but
one: 627 lines and 252 branches on the gated RTL of release 2.0 (run
``018-release-2.0``). The arm of the early accumulator read exists only at LANES = 8,
which the bench cannot select, and is excluded in
``signoff/saltpan_vrc.toml`` with that reason. The lane-count check runs it at LANES = 8.
