Release 3.1
===========

Release 3.1 is commit ``592c79f``: release 3.0 with the AHB slave's reset
handshake mended, laid out afresh by the flow at 625 ps in the same
outline. From ``git clone --depth 1`` of that commit, with an empty build
folder, ``make signoff`` built the layout to GDS, ran the sign-off command
with ``--record`` on both configurations side by side and ran the project's
checks. The same clone then ran ``make handoff`` and
``signoff run signoff/saltpan_vrc.toml --release -j 4 --out
build/signoff-release``. The final DEF (MD5
``e6d5b16099dc0e5716f8711b6d650904``) was rebuilt byte for byte by the flow
in a second build folder.

The fault
---------

``make reset-write`` drives 505 ``rst_n`` pulses, each followed by three
table writes and a read-back of every entry they touched. On release 3.0's
RTL, writes that were sampled after ``rst_n`` fell ended with ERROR and
still changed their entry:

.. code-block:: text

   RESET WRITE FAIL: 505 cases (0 skipped), 1515 writes (1466 after the fall, 43 in flight), 1045 OKAY, 470 ERROR, 277 failures
   RESET WRITE FAIL: 505 cases (0 skipped), 1515 writes (1466 after the fall, 43 in flight), 1044 OKAY, 471 ERROR, 281 failures

Every one of the 200 cases of the sweep failed, a 30 ps pulse ending 5 to
200 ps before the ``hclk`` edge from which the write to X_TABLE[26] is
driven. The core reset dipped the core's ready level for four or five
``clk`` cycles, 2.5 ns at 625 ps, which the fabric half's two-flop
synchronizer sampled late or not at all. The fabric half therefore accepted
the write and raised its request on the ready level from before the pulse,
ended the access with ERROR once the dip arrived, and by then the core had
raised its ready level again and performed the request.

The mend, in two steps
----------------------

The first form cleared the fabric half's ready synchronizer with the core
reset (``hresetn & core_rst_n``), so that the fabric half saw a reset of any
width. It passed ``make reset-write``, and a layout of it passed sign-off's
slack, electrical and equivalence checks at 625 ps (+10.8 ps setup, +9.1 ps
hold). Sign-off's crossing check then listed the new path from
``u_core_reset.second_stage`` into the synchronizer, which the
configurations now name as a reset crossing.

A review of that form, worked edge by edge from the requirements, the plan
and the RTL (the design review, rows 33 to 36), found that the cleared level
reached the accept, hold, error and read data flops between ``hclk``
edges, so near an edge some of them could take the new value and others
the old, and a write in flight could end with OKAY without effect. The
delivered form keeps the asynchronous clear for the request flop alone and
retimes the level through a second two-flop stage, ``u_ready_live``, for
every decision. The raw fabric reset clears that stage and no longer the
first, so an access sampled at the third ``hclk`` edge after ``hresetn``
rises still completes normally. The same review found three faults that
release 1.0 already had, which stay open (rows 34 to 36).

.. list-table::
   :header-rows: 1

   * - Check
     - Release 3.0's RTL
     - Release 3.1's RTL
   * - ``make reset-write``, LANES 2, 4 and 8, both periods
     - FAIL, 277 to 281 failing writes a run
     - PASS, 0 failures in 1,515 writes a run, 711 to 725 OKAY
   * - ``make reset-write-netlist``, both periods
     - not run
     - PASS, 711 and 723 OKAY, 0 failures
   * - ``make lockstep`` against release 1.2's RTL
     - PASS
     - FAIL in ``reset_core`` (101 differences on ``clk``, 27 on ``hclk``)
       against the reference as it is, PASS against the reference with
       ``tests/lockstep/reset_mend.patch``
   * - ``make ahb-wait-states``
     - not run
     - PASS: 4 to 5 ``hclk`` cycles with two-flop synchronizers, 5 to 8
       with a third stage in each, 12,000 accesses each

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS saltpan_vrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN saltpan_vrc_1g6 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
     not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS saltpan_vrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 1.6 GHz configuration fails only on the rows of ``tb/pending``, as in
release 3.0: the locked bench's ``ahb`` run cannot end at 625 ps, where its
2.5 ns ``hclk`` is exactly four core periods, and the gate simulations, the
coverage and the mutant checks fail with it. ``make ahb-624`` passed the
run at 624 ps on the RTL and the final netlist and saw it fail at 625 ps on
the RTL.

Both grades
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5 GHz (667 ps)
     - 1.6 GHz (625 ps)
     - Release 3.0, 667 / 625 ps
   * - Setup, ``func``, SS / TT / FF (ps)
     - +50.0 / +125.2 / +165.0
     - +8.0 / +83.2 / +123.0
     - +60.3 / +138.6 / +176.3, +18.3 / +96.6 / +134.3
   * - Setup, ``shift``, SS (ps)
     - +7,164
     - +7,164
     - +7,121
   * - Hold, SS / TT / FF, both modes (ps)
     - +24.7 / +16.2 / +8.5
     - the same
     - +24.6 / +15.0 / +8.7
   * - Power on the workload at TT (mW)
     - 87.64
     - 90.56
     - 88.00, 90.94
   * - Static IR drop, VDD / VSS
     - 0.94% / 0.91%
     - 1.00% / 0.96%
     - 1.28% / 1.19%, 1.36% / 1.27%
   * - Mean ``clk`` arrival at the registers, SS; port register skew
     - 299.0 ps; 9.4 ps
     - the same
     - 266.8 ps; 18.0 ps
   * - Mutants, coverage
     - 29 of 30 and 19 of 20, the same two survivors; 100% of lines and
       branches
     - open (``tb/pending``)
     - the same

Each figure of setup and hold comes from the sign-off command's report of
its configuration. The 1.5 GHz grade's setup slack fell by 10.3 ps with the
new layout, and the 1.6 GHz grade's by the same, since both time one
layout. The clock tree came out deeper: the flow's tree builder reported a
latency of 326.6 to 344.2 ps with 17.6 ps of skew (release 3.0: 283.2 to
309.2 ps, 26.1 ps), with 1,563 buffers against 929. The port budgets count
from the mean arrival, so every port budget still passes, and the timing
models carry the later arrival.

Cells
-----

Counted from the final DEF by master and instance name (clock buffers by
their ``clkbuf`` names, spare cells by their ``spare_`` prefix):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 3.1
     - Release 3.0
   * - Logic, clock tree excluded
     - 77,683
     - 77,598
   * - Clock tree: buffers and gates
     - 1,788 (1,563 and 225)
     - 1,154 (929 and 225)
   * - Spare cells
     - 1,920
     - 1,920
   * - Placed cells, as sign-off counts them
     - 81,391
     - 80,672
   * - Decaps
     - 9,933 (14.1 pF, 79.6 nW at TT, ``make decap-figures``)
     - 10,168 (14.6 pF, 82 nW)
   * - Fillers
     - 386,675
     - 387,485
   * - Taps
     - 6,283
     - 6,283

Release 3.0's split was counted again the same way from its rebuilt DEF
(MD5 ``fc5de98e8e87efc4e2876b081da74767``, rebuilt byte for byte from
``0bc6ed8``). It differs by one cell between logic and clock tree from the
count in run ``024``. Synthesis at 625 ps gives 61,074 cells (60,976 for
release 3.0). The post-route repair placed 513 hold buffers and resized 287
cells without moving a decap.

Project checks
--------------

The project checks of ``make signoff`` passed on the final design: the
keep-out clear on the final DEF, the two grades' constraints equal but for
the period and the comparison's failure on its faulty copy, 16 chains of
963 or 964 flops, fanout at most 20 sinks, stage spread 102.8 ps with a
worst stage slack of 8.0 ps on sign-off's SS SPEF at 625 ps (limit
125 ps), SLVT 22.88% of 81,391 cells, latency exactly 23 on the final
netlist, the ``ahb`` run at 624 ps, the reset write check on the RTL and
the final netlist and its self-test, the four-state check, the lockstep
check against release 1.2's RTL with the reset mend, the proof of the tap
copies and the proof against release 1.2 with the mend (EQUIVALENT, exit
0). ``make signoff`` took 72.4 minutes, with ``make handoff`` and the
release run beside it for its last 20 minutes, and its ``--record`` runs
rewrote both configurations' rows of ``runs/signoff.csv``. The release run
took 39.8 minutes.

``make ahb-wait-states`` came after the release commit and ran on the
development tree: 4 to 5 ``hclk`` cycles in 12,000 accesses with the
design's synchronizers, 5 to 8 with a third stage in each, and a failure
with a bound of 4 on the first form.

Hand-off
--------

``make handoff`` passed in 1,024 s beside the release run: every view was
written and read back, and the model check passed at SS, TT and FF under
both grades' constraints, with its largest difference -10.5 ps at SS on
``vox_data[54]``, within the 15 ps of the long input nets. The LEF abstract
is byte for byte release 3.0's (MD5 ``6fd528cc33a5f26c90fe2f0d7c8285a2``
for both; release 3.0's views were written again from its rebuilt DEF).
``scripts/compare_liberty.tcl`` on the two releases' models, for a 20 ps
input edge:

.. list-table::
   :header-rows: 1

   * - Arcs, SS
     - Median shift, new minus old (ps)
   * - ``clk`` minimum period
     - +13.0 (604.1 to 617.0; TT 514.2 to 523.9, FF 466.9 to 475.4)
   * - ``hclk`` minimum period
     - +3.6 (458.1 to 461.7)
   * - Clock to output on ``clk`` (109 arcs)
     - +25 to +29 (TT +23 to +24, FF +21 to +22)
   * - Setup on ``clk`` (153 arcs)
     - -26 to -28 (TT -20 to -21, FF -17)
   * - Hold on ``clk`` (132 arcs)
     - +31.5 to +32.5
   * - Clock to output, setup and hold on ``hclk``
     - +11 to +12, -11 to -17, +10

The deeper clock tree shifts every ``clk`` arc by about 30 ps: later
outputs, less setup and more hold at the block's pins. The chains that
begin or end on the fabric's registers moved: ``scan_in[9]`` and the
scan outputs 9 to 11 changed their related clock between ``clk`` and
``hclk``, as did ``scan_in[10]`` to ``scan_in[12]``. The ``vox_data``
pin capacitances moved by up to 15 fF either way with their input
buffers.

Power by unit (``scripts/power_units.tcl`` on both sign-off runs): the
spare cells take 0.60 mW at 667 ps and 0.64 mW at 625 ps with their share
of the clock buffers (release 3.0: 0.65 and 0.69 mW), the spare flops 0.35
and 0.38 mW, and the AHB registers 0.21 and 0.22 mW.

Not run
-------

- ``--release`` on the 1.6 GHz configuration, which would fail on the rows
  of ``tb/pending``.
- No simulation shows the races of a few picoseconds that the mend removes
  (design review, row 33). The checks run without delays.
- The faults of design review rows 34 to 36 are not mended and have no
  test.
