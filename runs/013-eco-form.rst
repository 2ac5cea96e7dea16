ECO in its own form
===================

Release 1.1 carried its RTL change in ``rtl/`` and its bench change in
``tb/``, and rebuilt the frozen design by unpacking release 1.0's commit, so
a clone without that commit could not build the delivered layout. The tree
now keeps the frozen design and the ECO apart, as the requirements set for a
change made as an ECO (Saltpan-VRC requirements, Verification and
sign-off). ``rtl/`` is release 1.0's RTL again (commit ``6dc2bdc``), the
flow is release 1.0's, the RTL change is ``eco/rtl.patch``, the bench runs
that hold only with it are ``eco/tb.patch``, and the ECO has its own
configuration, ``signoff/saltpan_vrc_eco.toml``. This run rebuilt both
layouts from the working tree and compared them with the signed-off ones.

Frozen tree
-----------

``make finish`` built release 1.0's routed database from this checkout
alone, with no other commit unpacked, in about 10.5 minutes from an empty
build folder (synthesis included). Its synthesized netlist, final netlist
and final DEF equal those of release 1.0 byte for byte, and its final GDS
equals release 1.0's apart from the write dates in the GDS headers
(``scripts/compare_gds.py``):

.. list-table::
   :header-rows: 1

   * - File
     - MD5 here
     - Release 1.0 (run ``010``)
   * - ``build/saltpan_vrc/final.def``
     - ``026172964c1383b6ed1eed990ebee726``
     - ``026172964c1383b6ed1eed990ebee726``
   * - Synthesized netlist
     - ``34f7d0212bc428d21a01926a8a894607``
     - ``34f7d0212bc428d21a01926a8a894607``
   * - Final netlist
     - ``ac2aafa08c61313dfdfca608374e11ec``
     - ``ac2aafa08c61313dfdfca608374e11ec``
   * - Final GDS without dates
     - ``4b79f29020d07dd713f1109763b56264``
     - ``4b79f29020d07dd713f1109763b56264``

The flow reported the same final timing as release 1.0: setup +16.2 ps and
hold +18.3 ps at SS, hold +8.5 ps at FF, every net routed.

ECO
---

``make eco-layout`` ran ``flow/eco.tcl`` on a copy of that fill database
and wrote the ECO's final views in 2.3 minutes. ``make eco-synth``
synthesized the patched copy in ``build/eco/src`` to 69,861 cells.

.. list-table::
   :header-rows: 1

   * - File
     - MD5 here
     - Release 1.1 (run ``012``)
   * - ``build/eco/final.def``
     - ``4e8afe30552020d932c56f1ef21e4d82``
     - ``4e8afe30552020d932c56f1ef21e4d82``
   * - Synthesized netlist of the patched RTL
     - ``e5e3dd9dfc938caf90f834076de1665d``
     - ``e5e3dd9dfc938caf90f834076de1665d``
   * - Final netlist
     - ``e9671b490bce1ad1c22fcce9e23632a9``
     - ``e9671b490bce1ad1c22fcce9e23632a9``
   * - Final GDS without dates
     - ``24420f3135e4b863f50b9e355fe85127``
     - ``24420f3135e4b863f50b9e355fe85127``

The GDS comparison fails on the frozen and ECO layouts, which differ by the
change. The equivalence checker (``tools/eco.mk``) proved the ECO's final
netlist equal to the patched RTL, with ``scan_en`` held at 0.

A patch that no longer applies
------------------------------

In a scratch clone, one line of ``rtl/vox_ingress.sv`` that the RTL patch
touches was changed (``first_s0 <= !running && !flush;``), and
``make eco-src`` stopped before writing anything into the copy:

.. code-block:: text

   eco: applying eco/rtl.patch
   checking file rtl/vox_ingress.sv
   Hunk #2 FAILED at 233.
   1 out of 3 hunks FAILED
   eco: eco/rtl.patch no longer applies to rtl/ and tb/; write it again against them
   make: *** [mk/eco.mk:33: build/eco/src/applied] Error 1

Sign-off of the ECO's configuration
-----------------------------------

On the working tree of commit ``8ff5b49``, before the bench was split, the
sign-off command ran every group of ``signoff/saltpan_vrc_eco.toml`` but the
function group (``--only logic,timing,layout,decks,project -j 4``, about
68 minutes). Every check that ran passed except two, which need the bench and
the first record of the new configuration:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 496 s
   PASS  lvs          7 of 7 items passed, 715 s
   PASS  equiv        6 of 6 items passed, 1122 s
   PASS  slack        48 of 48 items passed, 1324 s
   PASS  rtl          7 of 7 items passed, 2493 s
   PASS  drc          3 of 3 items passed, 3840 s
   ERROR goals        6 of 7 items passed, 0 s
           error slice_throughput_ratio: this run measured no figure bench_slice_cycles; ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for saltpan_vrc_eco: run once with --record, and commit it
   SIGNOFF FAIL saltpan_vrc_eco (not signed off): 23 passed; failed: goals, record; ...

The frozen check against the frozen tree's final DEF passed with the
removed first-beat flag as its only exception, and the ECO's four goals passed
(cells_moved 0, cells_added 0, cells_removed 1, nets_rerouted 11). Setup
slack was +18.0 ps and hold +5.8 ps, the figures of run ``012``. The
goal that failed is the locked throughput goal, whose figure comes from the
bench, which this run left out.

Bench
-----

The bench of release 1.1 was split (commit ``53eafe2``). ``tb/`` keeps what
passes on both RTLs, among them the HREADY case beside another slave, the
COMMIT sweep across a last flush beat and a STATUS sweep across a first
beat that measures the crossing delay. ``eco/tb.patch`` adds the COMMITs
swept across a first beat and PENDING in the cycle after it, which release
1.0's RTL fails, so the ECO's bench is release 1.1's. Two cases were added to
``tb/`` (commit ``cc6a0b4``): a table write that reaches the core in the
cycle before a first beat, in its cycle and in the cycle after, and
SECTIONS counted over 260 back-to-back short sections. The ``ahb`` run grew
to 68,814 cycles on the frozen design and 85,508 on the ECO.

On the tree of commit ``70bb110``, ``--only design,bench,mutants,coverage
-j 8`` on each configuration:

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen design
     - ECO
   * - design, bench
     - 14 of 14, 16 of 16
     - 14 of 14, 16 of 16
   * - Coverage, lines and branches
     - 100% (632 lines, 255 branches)
     - 100% (631 lines, 255 branches)
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The survivors are the two equivalent ones listed in the verification
document. ``make sections-wrap`` (``tests/wrap/check_wrap.sh``) ran the wrap
that sign-off leaves out, ``+test=ahb +sections=65538``:

.. code-block:: text

   ahb: SECTIONS counted readouts 72 to 65538 and fell back 1 times
   ahb: 1183353 checks, 1049616 pixel beats, 0 failures, 0 protocol violations, 3724383 cycles
   WRAP PASS                                   (frozen design, 55 s)
   ahb: SECTIONS counted readouts 102 to 65538 and fell back 1 times
   ahb: 1184033 checks, 1049616 pixel beats, 0 failures, 0 protocol violations, 3741078 cycles
   WRAP PASS                                   (ECO)

On a copy of the RTL whose SECTIONS holds at 65535 (``build/wrap-fault``,
with its own design description), the same script failed:

.. code-block:: text

   %Error: saltpan_vrc_tb.sv:194: Assertion failed in saltpan_vrc_tb.fail: ahb: read 008 gives ffff0000 hresp 0, expected 00020000 OKAY
   wrap: the run failed (exit 1), see build/bench/wrap_wrap-fault/run.log
   WRAP FAIL


Hand-off views
--------------

``make handoff`` wrote every view from the ECO's database and read each one
back (10.8 minutes). Each view equals release 1.1's byte for byte (LEF,
both netlists, the three SPEF and Liberty files, both SDC files), and the
merged GDS equals 1.1's apart from the write dates. The LEF was already
byte for byte release 1.0's in run ``012``.

Not run
-------

The whole sign-off of both configurations and the release run are those of
run ``014-release-1.2``, on the release commit.
