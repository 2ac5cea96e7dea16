ECO: PENDING clears at the first beat
=====================================

Release 1.0 cleared STATUS.PENDING one ``clk`` edge after a section's first
beat, from the beat's stage-0 flag, while the specification's register
description clears it at the first beat. The RTL now clears it on the term
that copies the pending set into the active set (commit ``5117015``). This
run applied that change as a functional ECO to release 1.0's routed
database, so that no cell of the signed-off layout moves.

Start database
--------------

``make layout`` unpacked commit ``5d3bc43`` (release 1.0) with
``git archive`` into ``build/release-1.0`` and ran its own ``make finish``
there: 12.8 minutes from an empty folder for the release build, the ECO and
the ECO's final views together. The release's final DEF and routed database
came out byte for byte equal to those of run ``010-release-1.0`` (MD5
``026172964c1383b6ed1eed990ebee726`` for the DEF).

The patch
---------

The patch was written from the changed logic cone in release 1.0's routed
netlist. PENDING's next state came from one OA331 gate,
(commit | pending) & (commit | !first | !valid) & reset, whose B2 and B3
carried the stage-0 first-beat and valid flags. The new clear term,
(running | !take) & reset, already existed as the output of the OA21 that
enables the copy into the active set (net ``_047585_``). ``flow/eco.tcl``
therefore:

- moved B2 and B3 of the OA331 onto ``_047585_``,
- removed the first-beat flag, whose only other load was the next scan
  flop, and connected that flop's scan input to the flag's own scan input,
- exchanged the scan inputs of two pairs of flops where chains 6 and 11 run
  side by side, so that chain 11, two flops short after the removal, and
  chain 6, at 964, both end at 963 on their own scan outputs,
- filled the removed flop's sites and routed the changed nets again.

The script checks each named cell's master and connections before it edits,
and stops if a cell of the start database moved or if a changed endpoint
misses setup or hold in either mode.

.. code-block:: text

   ECO: _124195_/B2 and B3 moved to _047585_
   ECO: u_vox_ingress.active_depth\[1\]$_SDFFE_PP0P_/SI moved to _015087_
   ECO: removed u_vox_ingress.first_s0$_DFF_P_
   ECO: scan inputs of u_vox_ingress.q_line[1]$_SDFFE_PP0P_ and u_pos_weight_gen.x_table[17][17]$_DFFE_PP_ exchanged
   ECO: scan inputs of u_vox_ingress.q_line[5]$_SDFFE_PP0P_ and u_pos_weight_gen.z_table[12][5]$_DFFE_PP_ exchanged
   ECO: net _015264_ removed
   ECO: 13 cells added (fillers), 0 moved
   ECO: routing _015087_ again
   ...
   ECO: routing net8546 again
   ECO: func fast min u_vox_ingress.active_depth\[1\]$_SDFFE_PP0P_/SI slack 12.7 ps
   ECO: func slow max u_ahb_regs.u_core.pending_valid$_SDFFE_PP0P_/D slack 54.6 ps
   ECO: every changed endpoint meets setup and hold in both modes

The router ended with no violation. No changed endpoint missed, so the stage
repaired nothing. The incremental route of the ten changed nets took 2
seconds.

A first choice of exchange point cut chain 11 after a flop whose output also
drives the tap-copy products. Its scan wire loaded that net, and setup at SS
fell from +16.2 to -8.7 ps on ``x_product_s3``. The exchanges were then
limited to scan inputs whose nets have no other load (hold-buffer outputs),
and setup came back to +16.2 ps. A single tail exchange also left chain 6
ending at ``scan_out[11]``, which the scan check failed; two exchanges keep
each chain on its own output.

Checks
------

On the working tree of commit ``206d93f`` with the ``ahb`` sweeps being
added, a whole ``signoff run`` (``build/signoff-dry``, 77 minutes) and the
project's checks gave:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 668 s
   PASS  equiv        6 of 6 items passed, 1323 s
   PASS  slack        48 of 48 items passed, 1779 s
   PASS  rtl          7 of 7 items passed, 3434 s
   PASS  gatesim      24 of 24 items passed, 3572 s
   PASS  drc          3 of 3 items passed, 4620 s
   PASS  record       18 of 18 items passed, 0 s
   ERROR coverage     1 of 2 items passed, 2550 s
           error run: run test=ahb of saltpan_vrc_tb does not pass: ... ahb: no COMMIT taken before the cycle of the first beat
   ERROR mutants      0 of 1 items passed, 3153 s
   SIGNOFF FAIL saltpan_vrc (not signed off): 28 passed; failed: coverage, mutants; not applicable: antenna, rebuilt, levels, faults

Coverage and mutants failed on the bench as it stood when they read it: the
new sweep's own assertion that a COMMIT lands before the first beat's cycle
failed in Verilator, from a lookup of the lowest sweep offset that only
Verilator evaluated differently. The bench was mended before commit
``c0d837f``, where lock, design, bench, mutants and coverage passed (16 bench
items, 29 of 30 and 19 of 20 mutants, 100% of lines and branches). The record
check found every figure within its bound of release 1.0's. The scan check
on the ECO's netlist gave:

.. code-block:: text

   scan: 15414 flops in 16 chains of 963 to 964, balanced within one flop
   SCAN PASS

.. list-table:: Release 1.0 against the ECO
   :header-rows: 1

   * - Figure
     - Release 1.0 (run ``010``)
     - ECO
   * - Setup, func, SS / TT / FF (sign-off)
     - +18.0 / +122.8 / +168.7 ps
     - +18.0 / +122.8 / +169.1 ps
   * - Hold, func, SS / TT / FF (sign-off)
     - +19.1 / +15.6 / +7.7 ps
     - +19.1 / +15.6 / +7.7 ps
   * - Hold, shift, FF (sign-off)
     - +5.6 ps
     - +5.8 ps
   * - Setup at SS, hold at FF (flow)
     - +16.2 ps, +8.5 ps
     - +16.2 ps, +8.7 ps
   * - Cells, cell area
     - 83,400, 12,577.3 um2
     - 83,399, 12,576.9 um2
   * - Scan flops, chain lengths
     - 15,415, seven of 964
     - 15,414, six of 964

The frozen check, against release 1.0's final DEF with placement, pins, pin
order and outline kept and only the first-beat flag excepted, gave
cells_added 0, cells_removed 1, cells_resized 0, cells_moved 0 and
nets_rerouted 11: the ten nets that were routed again and the removed
flop's output net, which is gone. The equivalence checker proved the ECO's
netlist equal to the new RTL with ``scan_en`` held at 0, and on release
1.0's netlist it ended without a proof, so the equivalence target failed on
it. The floorplan check on the
final DEF passed, and the early constraint check on it passed its five
items.

The hand-off views, written from the ECO's database into a scratch folder
and compared with those of release 1.0: the LEF and both SDC files are byte
for byte the same; the netlists differ in the lines of the change; the
Liberty models differ by at most 2.9 ps, in ``vox_valid``'s setup arc at SS,
which now also reaches PENDING, and by at most 0.2 ps in every other arc.

Not run
-------

The sign-off run above read a bench that was being changed, so its bench,
gatesim, mutant and coverage items count only for that state; the release
run repeats every check on the release commit.
