Release 2.1
===========

Release 2.1 is commit ``cfafd38``: release 2.0's design and layout, with
timing models written as run ``019-timer-agreement`` found, a check of each
model against the flat design in ``make handoff``, the property proof of the
y and z tap copies, and the project's scripts in Tcl. From
``git clone --depth 1`` of that commit, with an empty build folder,
``make signoff`` built the layout to GDS, ran the sign-off command with
``--record`` and ran the project's checks. ``make handoff``, ``make
stage-report`` and ``make checks-selftest`` ran on the same build once the
layout was written, and ``signoff run signoff/saltpan_vrc.toml --release -j
4 --out build/signoff-release`` ran once the record was written.

The final DEF's MD5 is ``72fc0ad3d5cccfe1281d698132328c36``, release 2.0's,
and a CI rehearsal of the same commit rebuilt it byte for byte too.

Verdicts
--------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 345 s
   PASS  equiv        6 of 6 items passed, 436 s
   PASS  bench        16 of 16 items passed, 516 s
   PASS  power        4 of 4 items passed, 827 s
   PASS  electrical   13 of 13 items passed, 1046 s
   PASS  slack        48 of 48 items passed, 1053 s
   PASS  corners      11 of 11 items passed, 1053 s
   PASS  gatesim      24 of 24 items passed, 1673 s
   PASS  drc          3 of 3 items passed, 2210 s
   PASS  mutants      2 of 2 items passed, 2224 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS saltpan_vrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command and the project checks passed

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS saltpan_vrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first block is ``make signoff`` (50.7 minutes), the last two lines are
the release run (35.8 minutes), which compared its 18 recorded figures
with those of ``runs/signoff.csv``.

Every figure of the sign-off report equals release 2.0's: setup +22.4,
+123.4 and +175.8 ps and hold +23.6, +15.6 and +9.0 ps at SS, TT and FF in
the functional mode, 87.858 mW on the workload at TT, 77,441 placed cells
of 12,095.4 um2, static drop 0.86%, port skew 12.7 ps and 0 judged DRC
markers.

The project checks of ``make signoff`` passed on the final design: the
keep-out clear on the final DEF, 16 chains of 963 or 964 flops (15,416)
each shifting, fanout at most 20 sinks, stage spread 98.0 ps with a worst
stage slack of 22.4 ps on sign-off's SPEF at SS, SLVT 22.44% of 77,441
cells, latency exactly 23 on the final netlist (1,808 writes matched on
each of two seeds), the four-state check, the lockstep check, the proof of
the tap copies and the proof against release 1.2 with the copies ungated
(EQUIVALENT, exit 0). ``make signoff`` took 50.7 minutes, beside the CI
rehearsal and ``make handoff``. Its ``--record`` run wrote the same
figures into ``runs/signoff.csv`` as release 2.0's, so the file is
unchanged.

Hand-off views
--------------

``make handoff`` wrote every view and read each one back (6.1 minutes,
beside the sign-off run). Against release 2.0's views of run ``018``:

.. list-table::
   :header-rows: 1

   * - View
     - Against release 2.0
   * - LEF, netlist with and without physical cells, ``func.sdc``,
       ``shift.sdc``
     - Byte for byte the same
   * - GDS
     - The same apart from the dates in its headers, 13,158,160 records
       (``scripts/compare_gds.tcl``: ``GDS COMPARE PASS``)
   * - SPEF
     - Sign-off's extraction: apart from the header, byte for byte the
       ``parasitics/SS.spef`` of run ``018``'s sign-off run
   * - Liberty models
     - New, byte for byte those of run ``019``. Same 289 pins and 548
       arcs. Each class of change is explained in the integration notes
       (Changes in release 2.1), from ``scripts/compare_liberty.tcl``

The minimum period arcs of ``clk`` are 644.7, 543.2 and 490.3 ps at SS, TT
and FF, and those of ``hclk`` 497.3, 347.9 and 265.8 ps.

The model check timed each model as one instance under ``func.sdc`` and
the flat design on the hand-off SPEF, and compared 492 figures at each
corner. The budget offsets that it takes out are those of the references:
the design counts ``clk`` budgets from 268.6 ps (early) and 312.3 ps (late)
at SS, the model from its clock-tree arc of 294.7 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest difference, ports held to 5 ps
     - Largest difference, inputs over 10 fF held to 15 ps
     - ``clk`` minimum period, design and model
     - ``hclk`` minimum period, design and model
     - Verdict
   * - SS
     - -2.8 ps (``pix_data[63]`` setup)
     - -12.6 ps (``vox_data[50]`` setup)
     - 644.6, 644.7 ps
     - 497.3, 497.3 ps
     - PASS
   * - TT
     - -2.7 ps (``pix_data[60]`` setup)
     - -9.6 ps (``vox_data[50]`` setup)
     - 543.6, 543.2 ps
     - 347.8, 347.9 ps
     - PASS
   * - FF
     - -2.7 ps (``pix_data[13]`` setup)
     - -7.0 ps (``vox_data[50]`` setup)
     - 490.3, 490.3 ps
     - 265.7, 265.8 ps
     - PASS

The flat design's worst slacks in that check equal sign-off's figures:
setup +22.4, +123.4 and +175.8 ps and hold +23.6, +15.6 and +9.0 ps at SS,
TT and FF. The 34 reset and scan ports were left out as bounded without a
clock, and 12 ports have no path on either side (the clocks, the two test
controls and six unused inputs).

``make stage-report`` times the stages in the router's timer with its
default settings. On the hand-off SPEF, now sign-off's extraction, it gives
a worst stage slack of 22.0 ps and a spread of 98.3 ps (run ``018``, on
the router's extraction: 18.1 and 96.5 ps), 0.4 ps from the project check
in OpenROAD above; the fanout table gives at most 20 sinks. ``make checks-selftest`` passed: each layout
and hand-off check failed on its faulty input, among them the model check
on a model with ``ahb_hsel``'s setup arc 40 ps larger (``MODEL CHECK FAIL:
1 differences over their tolerance, from -39.934 ps at ahb_hsel setup``)
and the read-back on a model without minimum period arcs.

Proof of the tap copies
-----------------------

``make signoff`` ran ``make copy-proof`` among its project checks. Each
job's outcome was the one it expects, the two faulty y enables and the
faulty z enable with a counterexample, and the proofs by k-induction:

.. code-block:: text

   rtl_y      y copies of rtl/                                 PROVED    PROVED    53
   rtl_z      z copies of rtl/                                 PROVED    PROVED    50
   y_write    y_copy_enable without its table-write term       PROVED    PROVED    57
   z_write    z_copy_enable without its table-write term       PROVED    PROVED    40
   y_index    y_copy_enable without its index term             FAILED    FAILED    10
   y_section  y_copy_enable without its out-of-section term    FAILED    FAILED    11
   z_index    z_copy_enable without its index term             FAILED    FAILED    14
   COPY PROOF PASS

The y copies break at step 17 without the index or the out-of-section term,
and the z copies at step 31 without the index term. Without the table-write
terms both copies still prove, so those terms are redundant, as
``tests/formal/README.rst`` explains; the RTL keeps them. The proof holds
with ``scan_en`` at 0 and from a core reset at the first clock edge, with
the tables and index pipeline starting equal in both designs and the copies
and their enables starting free. The lockstep check passed too (12 runs,
no difference).

Scripts in Tcl
--------------

``scripts/power_units.tcl`` on run ``018``'s power reports and final
netlist printed run ``018``'s tables to the last digit (8.5505 mW for the
1,603 clock buffers, 37.0457 mW for all units, ``POWER UNITS PASS``), and
its tables were byte for byte the Python version's on release 1.2, the
baseline and release 2.0. ``scripts/compare_liberty.tcl`` gave release 1.2
against release 2.0 the same classes and figures as the Python version
(the ``clk`` minimum period +21.2 ps among them), and
``scripts/compare_gds.tcl`` the same verdicts: PASS on two writes of
release 2.0's GDS and on release 2.1's, FAIL on release 1.2's against
release 2.0's. Each failed on a bad input: a power table with a line
removed, a model cut off inside a group, and a GDS cut inside a record.

CI
--

A rehearsal from ``git clone --depth 1`` of ``cfafd38`` with an empty home
folder passed in 675 s beside ``make signoff`` (``tools/README.rst``).

Not run
-------

The models were timed by the project's model check, not in a chip-level
flow. The reset and scan ports are not compared by it. Hold paths were not
compared arc by arc in the two timers. Test patterns for the chains were
not generated. The SRAM timing, power and layout rest on the kit's
abstract memory. The equivalence proof of the RTL as it is against release
1.2's ends INCONCLUSIVE and is not run by ``make signoff``.
