Layout at 625 ps
================

The layout built again at the 1.6 GHz grade's 625 ps, with release 2.1's
RTL, outline, floorplan and flow settings, as the specification's speed
plan sets out (run ``021``). Synthesis reads the period from
``constraints/func.sdc``, so synthesis and every repair step of the flow
target 625 ps. Each attempt below changed one thing, and each was judged on
the flow's final report and on sign-off's timing checks with
``signoff/saltpan_vrc_1g6.toml``.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Flow's final setup, SS (ps)
     - Flow's final hold, FF (ps)
     - Cells
     - Sign-off
   * - 1
     - the period alone (commit ``dc6c241``)
     - +2.9
     - +8.9
     - 77,043
     - slack passes (+7.1 ps at SS); electrical fails: ``hresetn`` meets
       logic with no buffer
   * - 2
     - each data input that meets logic after placement gets a buffer,
       placed by the repair
     - +8.2
     - +7.8
     - 78,836
     - slack, electrical, parasitics and corners pass
   * - 3
     - the same buffers placed at their ports (commit ``e355b0b``)
     - +8.5
     - +9.0
     - 78,337
     - every check of the 1.6 GHz configuration passes but the ahb runs of
       the locked bench and the checks that need them, and the record

The router's timer reads setup within a few picoseconds of sign-off's
here: attempt 1 read +2.9 ps in the flow and +7.1 ps in sign-off.

Cause of attempt 2
------------------

Attempt 1 met every slack, and sign-off's electrical check failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: hresetn

The stock port buffering before placement left ``hresetn`` meeting the
fabric reset synchronizer's flops and its test bypass mux directly, as at
the clock tree stage, and in release 2.1 a slew repair late in the flow
had put a buffer there by chance. The repair after placement
(``flow/repair_placed.tcl``) now buffers every data input whose net reaches
a cell other than a buffer or inverter. It found eleven: ``hresetn``,
``test_mode`` and nine ``vox_data`` inputs whose buffers the setup repair
had taken out. Attempt 2 let the repair place the new buffers, which put
the nine ``vox_data`` buffers near their loads, 97 um into the core, with
long nets from the west edge. Attempt 3 places each at its port.

Attempt 3 in sign-off
---------------------

The whole sign-off run of ``signoff/saltpan_vrc_1g6.toml`` on attempt 3 took
40 minutes on four threads:

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   OPEN  bench        15 of 16 items passed
   FAIL  gatesim      22 of 24 items passed
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   ERROR record       0 of 1 items passed
   figures: ... power_mw=90.413 period_ns=0.625 setup_slack_ns=0.007091 hold_slack_ns=0.008673 ...

Every other check passed: lock, design, size, placement, structure, grid,
crossings, LVS, equivalence, RTL, routing, DRC, macros, corners,
parasitics, clocks, electrical, SDC, constraints, exceptions and goals.
The ahb run of the locked bench does not end at 625 ps, where ``hclk`` is
exactly four core periods and its wait for an ``hclk`` edge in mid-cycle
never ends, so the bench run, both gate simulations of it, and the
coverage and mutant checks, which need every run to pass first, fail. They
are listed in ``tb/pending``. The same run passes at 624 ps on the RTL and
on the final netlist (``make ahb-624``). The record failed because
``runs/signoff.csv`` has no row for the configuration yet.

.. list-table:: Attempt 3, figures at 625 ps
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, ``func``, SS / TT / FF
     - +7.1 / +97.2 / +133.7 ps
   * - Hold, both modes, SS / TT / FF
     - +24.4 / +14.4 / +8.7 ps
   * - Clock latency, skew, port skew
     - 270.9 ps mean, 17.0 ps, 9.5 ps
   * - Power on the workload at TT
     - 90.41 mW: internal 38.99, switching 13.59, leakage 1.83, and the
       36 mW static SRAM estimate; SRAM models with the estimate 51.55 mW
   * - Static IR drop
     - 1.26%
   * - SLVT share
     - 23.82% of 78,337 cells
   * - Stage spread
     - 75.5 ps (limit 125 ps), worst stage +7.1 ps, best +82.6 ps
   * - Datapath register fanout
     - 20 sinks at most
   * - Scan
     - 16 chains shift on the final netlist
   * - SS timing model
     - ``clk`` minimum period 618.0 ps; the model check passes at SS, TT
       and FF under both grades' constraints

The power is 2.6 mW above release 2.1's 87.86 mW at 667 ps and 1.1 mW below
the 91.5 mW that the faster clock alone was estimated to give
(the specification, Speed grades), so the speed cost no power that the
figures can show.

With the spare cells and decaps of run ``023``, attempt 3's form missed
setup in the flow by 8.8 ps, and the form of attempt 2 met it with
+15.8 ps, so release 3.0 keeps attempt 2's form (run ``023``, Port buffers
at their ports).
