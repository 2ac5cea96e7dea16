Saltpan-VRC integration
=======================

Saltpan-VRC reaches you as one hard block, ``saltpan_vrc``, in ASAP7. It
takes four voxels per ``clk`` cycle from the volume store on its west edge,
sends finished rays to the warp unit on its east edge, and is programmed
over an AHB-Lite slave on its south edge. Inside it holds about 81,000
standard cells and twelve 256 x 128 SRAMs (81,391 cells, 1,920 of them
spare cells, and 12 SRAMs in run ``025-release-3.1``). This guide gives
what you need to place
the block, connect it, time it and bring it up. The port behaviour and the
register map are in the Saltpan-VRC interface, the arithmetic in the
Saltpan-VRC specification.

Every measured figure below names the run that produced it, as listed in
the table of runs, and every rule value names the document that sets it.
Release 3.1 is signed off in its 1.5 GHz grade: in run ``025-release-3.1``
the whole sign-off run and the release run gave SIGNOFF PASS, and the
project's checks passed on the final design. Its 1.6 GHz grade is not
signed off (see Speed grades).

Outline and keep-out
--------------------

The block is a rectangle of 1.5:1 with a keep-out square at its north-east
corner. The keep-out holds no cells, no pins and no M1 to M7 shapes, so that
you can place the chip's process and thermal monitor there. Only the
block's M8 and M9 power mesh crosses it. Your monitor and its wiring may use
M1 to M7 inside the square, and must leave M8 and M9 to the block's mesh.

.. list-table:: Outline (coordinates from the die's south-west corner)
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Die
     - 265.68 x 177.12 um, 47,057 um2
     - run ``003-placement``, frozen with the RTL
   * - Core
     - 259.2 x 172.8 um, from (3.24, 2.16) to (262.44, 174.96) um
     - run ``003-placement``
   * - Margins between core and die
     - 3.24 um east and west, 2.16 um north and south
     - run ``003-placement``
   * - Keep-out side
     - 35.424 um, a fifth of the die height (656 sites)
     - specification, Floorplan and clocking
   * - Keep-out
     - (230.256, 141.696) to (265.68, 177.12) um, measured from the die's
       corner, margins included
     - specification, Floorplan and clocking

Runs ``004-tier-merge-and-routing`` to ``006-row-under-keep-out`` were built
with a keep-out of 34.56 um at the core's corner. From run
``007-keep-out-at-die-corner`` on, the floorplan blocks the whole square of
35.424 um from the die's corner, and in run ``025-release-3.1`` the
floorplan check found no cell, pin or M1 to M7 shape in it on the final DEF.

.. image:: ../runs/images/025-routed.png
   :width: 600

The picture is the routed layout of release 2.0 (run ``017``, whose final
DEF the release run rebuilt byte for byte): the slice
memories in two tiers at the west, the accumulator memories against the east
edge below the keep-out, and the convolver lanes between them.

Pins
----

Signal pins lie on three edges, grouped by interface. The north edge and the
east edge beside the keep-out carry no pins. The exact pin shapes are in the
LEF abstract that ``make handoff`` writes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Placement
   * - West
     - M6
     - ``clk``, ``rst_n``, ``vox_valid``, ``vox_ready``, ``vox_data[63:0]``
     - 68
     - Around mid-height. The wires cross the slice memories on M6
   * - East
     - M4 and M6, alternating
     - ``pix_valid``, ``pix_ready``, ``pix_last``, ``pix_data[95:0]``
     - 99
     - Below the accumulator tier, never beside the keep-out
   * - South
     - M5
     - ``hclk``, ``hresetn``, every ``ahb_*`` port
     - 88
     - East half of the edge, under the register file
   * - South
     - M7
     - ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 15
     - 32
     - Each chain's pair at its sixteenth of the edge, west to east
   * - South
     - M7
     - ``test_mode``, ``scan_en``
     - 2
     - At the middle of the edge
   * - Top
     - M9
     - ``VDD``, ``VSS``
     -
     - The M9 straps of the power mesh

The floorplan check fails a layout with a signal pin on another edge or
layer, a supply pin on a layer other than M9, or any pin in the keep-out.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
   * - ``clk``
     - 667 ps (1.5 GHz)
     - The whole datapath, the memories and the core half of the register
       file
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - The fabric half of the AHB slave, through the test clock mux
   * - ``clk`` in scan shift
     - 10 ns (100 MHz)
     - Every flop, the fabric half included, through the test clock mux

Speed grades
^^^^^^^^^^^^

Release 3.0 adds a 1.6 GHz grade on the same die, with ``clk`` at 625 ps.
Its timing, power and layout checks pass, but it is not signed off,
because the locked bench's ``ahb`` run cannot end at 625 ps (see Changes in
release 3.0). The 1.5 GHz grade is signed off. The two grades differ in the
core period and in the bounds of one core period, and in nothing else:

.. list-table::
   :header-rows: 1

   * - Constraint
     - 1.5 GHz grade
     - 1.6 GHz grade
   * - ``clk`` period
     - 667 ps
     - 625 ps
   * - ``rst_n`` and ``hresetn``, from the pin, no hold check
     - 667 ps
     - 625 ps
   * - ``scan_in`` and ``scan_out`` in the functional mode, no clock
     - 667 ps
     - 625 ps
   * - ``hclk`` to ``clk`` and ``clk`` to ``hclk``, no hold check
     - 667 ps
     - 625 ps
   * - Port budgets, ``hclk``, uncertainty, derates, ``shift`` mode
     - as listed in this guide
     - the same

The block's ``constraints/func.sdc`` takes the period from the variable
``CORE_PERIOD_PS`` (667 or 625) and fails without it. ``make handoff``
writes each grade's file with its period in place: ``func.sdc`` for
1.5 GHz and ``func_1g6.sdc`` for 1.6 GHz.

``clk`` and ``hclk`` are asynchronous to each other, and you need not
relate them. The only crossing is the register file's four-phase handshake,
whose request, acknowledge and ready levels pass two-flop synchronizers. The
block's constraints bound every path between the two domains to one core
period and drop its hold check, so declare the two clocks asynchronous at
the chip level.

The test clock mux selects ``clk`` for the fabric half when ``test_mode`` is
1. It is a plain AND-OR of kit cells, not a glitch-free mux, so a change of
``test_mode`` can cut an ``hclk`` pulse short. Change ``test_mode`` only
while both resets are asserted.

The ``clk`` tree of run ``025-release-3.1`` reaches the registers at a
mean of 299.0 ps after the ``clk`` pin at SS, with 9.4 ps of skew among the
registers on port paths. It has 1,563 buffers and 225 clock gates, and
clocks the 192 spare flops too (release 3.0: 266.8 ps, 18.0 ps, 930
buffers). The memories hang
on the register tree behind their clock gates, and the accumulator
memories' gates two buffers above the leaves, so that their read data comes
about 60 ps earlier (runs ``008-accumulator-clock-advance`` and
``017-gated-design-closed``).

Resets
------

Each domain has its own active-low reset, ``rst_n`` for the core and
``hresetn`` for the fabric half of the AHB slave. Each is asserted
asynchronously and released through a two-flop synchronizer in its own
domain. The control flops behind a synchronizer take their reset at clock
edges, so the clock of the domain must run. The synchronizer holds its
domain in reset for two edges after the pin rises, which is enough even if
the clock was stopped while the reset was low.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n``
     - ``vox_ready`` and ``pix_valid`` fall at once, before any edge. A
       section and a readout in progress are abandoned, the geometry
       registers return to zero, a pending set is dropped and SECTIONS is
       0. The weight tables keep their contents. Until the core's ready
       level has crossed to the fabric again, an AHB access sampled after
       ``rst_n`` falls ends with ERROR and has no effect. An access sampled at
       the first ``hclk`` edge after ``rst_n`` rises always ends with ERROR,
       and one sampled 8 or more ``hclk`` cycles later completes normally
   * - ``hresetn``
     - A running section, its readout, both streams, a pending set, the
       geometry registers, STATUS and the tables are untouched. An access
       in progress ends with ERROR. An access sampled at the first or second
       ``hclk`` edge after ``hresetn`` rises ends with ERROR, and one sampled
       at the third or later completes normally

The resets can be asserted and released in either order. A bring-up
sequence that works:

#. Assert ``rst_n`` and ``hresetn`` with ``test_mode`` and ``scan_en`` at 0
   and both clocks running.
#. Release both, in either order.
#. Start the first AHB access 8 or more ``hclk`` cycles after the later of
   the two releases.
#. Write the weight tables and the geometry registers, then write 1 to
   CONTROL.COMMIT.
#. Offer voxel beats. ``vox_ready`` stays low until a set is pending, so you
   may raise ``vox_valid`` at any time.

The Saltpan-VRC interface (Resets) gives the outcome of a reset that falls
during an AHB access or a section.

Test mode and scan
------------------

The block has 16 scan chains, stitched by placement after the floorplan and
balanced within one flop. In test mode every flop is clocked from ``clk``,
so the chains need no lockup latches. The synchronizers, whose flops have an
asynchronous reset, stay out of the chains, and the reset synchronizers are
bypassed in test mode, so ``rst_n`` and ``hresetn`` act on the flops at
once. Hold both high while you shift.

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``test_mode``
     - 1 for scan, 0 in functional mode. Static
   * - ``scan_en``
     - 1 to shift. It also drives the clock gates' test enable, so every
       gate passes the clock while you shift. Run ``004-tier-merge-and-routing``
       gave it a tree of 355 buffers
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Chain k runs from ``scan_in[k]`` to ``scan_out[k]``

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Chains
     - 16
     - specification
   * - Flops per chain
     - 963 or 964, 15,416 in all, on the final netlist (eight chains of 964)
     - run ``018-release-2.0``
   * - Shift clock
     - 10 ns on ``clk``, with 1.25 ns port budgets in the ``shift``
       constraints
     - constraints of the ``shift`` mode

The scan check traced every chain and shifted through it on the final
netlist of run ``025-release-3.1``. The spare flops stand in no chain.

In the RTL, ``scan_out`` is tied to 0. The chains exist only in the layout's
netlist, so simulate scan on that netlist.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on the M9 straps. The
grid is:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width and pitch
   * - M1 and M2
     - Follow-pin rails on every row
     - 0.018 um
   * - M5
     - Straps, which also meet the memories' M4 rails
     - 0.12 um at 5.4 um
   * - M6
     - Straps
     - 0.288 um at 5.4 um
   * - M7
     - Mesh
     - 0.544 um at 10.8 um
   * - M8 and M9
     - Mesh, with the supply pins on M9
     - 1.6 um at 21.6 um

Connect your grid to every M9 strap. The block's own static drop in run
``025-release-3.1`` is 1.00% on VDD (6.98 mV) and 0.96% on VSS (6.69 mV)
at 625 ps, and 0.94% and 0.91% at 667 ps,
against the specification's limit of 3% for each rail. That analysis fed
each net at its M9 pins as an ideal source. The drop of your grid up to
those straps adds to the block's own, so you must budget the two together, for each rail.

Power on the workload at TT is 87.6 mW at 667 ps and 90.6 mW at 625 ps
(run ``025-release-3.1``), of which the SRAM models and their static
estimate give 50.8 and 51.5 mW. Release 2.0 and 2.1 drew 87.9 mW at
667 ps, and release 1.2 101.5 mW (run ``014-release-1.2``):

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Release 1.2
     - Release 2.0
     - Release 3.1, 667 ps
     - Release 3.1, 625 ps
   * - Internal
     - 48.06
     - 37.09
     - 36.90
     - 39.07
   * - Switching
     - 15.60
     - 12.94
     - 12.91
     - 13.67
   * - Leakage
     - 1.81
     - 1.83
     - 1.83
     - 1.83
   * - Clock (tree buffers and gates)
     - 11.36
     - 8.77
     - 8.02
     - 8.52
   * - Sequential (flops, spare flops included)
     - 28.77
     - 18.22
     - 18.49
     - 19.61
   * - Combinational
     - 10.52
     - 10.06
     - 10.32
     - 10.88
   * - Macro (SRAM models and static estimate)
     - 50.82
     - 50.81
     - 50.82
     - 51.55
   * - Total
     - 101.47
     - 87.86
     - 87.64
     - 90.56

The spare flops draw 0.35 mW at 667 ps and 0.38 mW at 625 ps in their
clock pins, and the other spare cells 2.6 uW of leakage. Sign-off counts no
power for the decaps, which have no Liberty.
The release record gives the split by unit and by cell class.
A static estimate of 3 mW for each SRAM (36 mW) comes on top. Every figure
is an estimate, since the SRAMs are abstract models.

Spare cells and decaps
----------------------

The layout carries spare cells for metal-only ECOs. They are placed and
fixed after the taps, before the logic is placed, in 96 groups on a 21.6 um
grid of 12 columns and 8 rows. Each group is aimed at the middle of its
grid square. A group whose square lies over a memory, its halo, a blockage
or the keep-out stands in the nearest free spot, which over a memory is its
pin channel. Every point of the core outside the keep-out lies within
28.8 um (Manhattan) of a group, and the flow stops if it does not (28.46 um
in run ``023-spares-and-decaps``, at the south-west corner of the south
slice tier). A group is 4.212 x 0.54 um, two rows high, and holds 20 cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - Inputs tied to
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - low
   * - ``INVx2_ASAP7_75t_SL``
     - 1
     - low
   * - ``BUFx2_ASAP7_75t_L``, ``BUFx4f_ASAP7_75t_L``
     - 1 each
     - low
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - low
   * - ``NAND2x1_ASAP7_75t_SL``
     - 1
     - low
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - high
   * - ``AOI21x1_ASAP7_75t_L``, ``AOI22x1_ASAP7_75t_L``
     - 1 each
     - low
   * - ``OAI21x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 1 each
     - high
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - low
   * - ``OA22x2_ASAP7_75t_L``
     - 1
     - high
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 2
     - D low, CLK on ``clk``
   * - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 1 each
     - the group's constants

The kit has no 2-input mux, so an ECO builds one from the AO22 and an
inverter. A gate's inputs are tied to the level that turns off its series
stack, which keeps its leakage lowest. The Vt cannot change in a metal-only
ECO, so the logic is LVT, as most of the design, with one SLVT inverter and
NAND2 a group for a fix on a critical path.

Every spare cell is named ``spare_gII_JJ_KIND_N``, with II the column and
JJ the row of its group, and its tie nets ``spare_gII_JJ_high`` and
``spare_gII_JJ_low``. Outputs are left open. To use a cell, take its inputs
off the tie nets and connect them and its output. The spare flops hang on
the ``clk`` tree, which the tree builder balances to them, so an ECO
reconnects only D and QN. They are not scan flops and stand in no chain, so
a register that an ECO adds is not scanned. The gates and tie cells carry
dont_touch, and the flops do not, because a dont_touch flop stops the tree
builder.

Decaps are placed and fixed after the global-route repair, before detailed
routing, so the router routes around them. They go into three kinds of
region:

- a window around each clock-tree root (the tree builder's ``clkbuf_0_*``
  buffers) and each clock gate, 2.16 um to either side and 8 rows up and
  down
- a strip 1.62 um wide along each memory's pin edge, outside its halo, over
  the edge's whole height
- the densest arithmetic, found in bins of 10.8 um in which at least half
  of the registers belong to the convolver or compositor lanes, of which
  the eighth with the highest cell density are taken

In every region each free run of sites takes decaps over at most two thirds
of its length, centered, so that a third or more of the run stays free,
split between its two ends, for the post-route repair's resized cells and
hold buffers. The post-route
repair stops with FLW-0952 if a decap has moved or gone. Fillers fill what
is left. The kit's Liberty and LEF give no decap capacitance or leakage,
so ``make decap-figures`` simulates each master from the kit's netlist in
ngspice at TT, 0.7 V and 25 C. Run ``023-spares-and-decaps`` placed 10,168
decaps with 14.6 pF and 82 nW of leakage, and its post-route repair then
placed 491 hold buffers and resized 355 cells without moving a decap.

Timing models and constraints
-----------------------------

``make handoff`` writes the block's views from the routed database: the GDS,
the LEF abstract with the keep-out cut out of its obstructions, the netlists
with and without physical cells, a SPEF and a Liberty timing model for each
of SS, TT and FF, and the constraints of both modes as signed off. The
SPEF is OpenROAD's extraction of the final DEF with the kit's rules and the
platform's via resistances, which is the extraction that sign-off timed:
apart from its header, the file is byte for byte sign-off's. ASAP7 has one
set of extraction rules, so the three SPEF files hold the same extraction
and the corners differ in their cell views.

Each model is written from that SPEF, with one corner's libraries in a
session of its own, because with several corners loaded the fast model
took the slow clock-to-output. The models are written from the functional
constraints less their ``set_driving_cell`` lines, so that no arc counts an
outside driver, and with the timer reading each arc as its Liberty table
gives it, as sign-off's timer does. The functional constraints' 5% OCV
derates are in the models' setup and hold arcs, and not in their
clock-to-output and clock-tree arcs. Apply your own cell delay derates to
the block's instance as usual: they reach its delay arcs alone, so every
arc is derated once.

``make handoff`` times each model as one instance under ``func.sdc``, with
the same driving cell, loads, derates and uncertainty, and compares every
port's setup and hold slack and each clock's minimum period with the flat
design timed as sign-off times it (``scripts/handoff/check_model.tcl``).
The port budgets are referred to the model's clock pin through its own
clock-tree arc. Sign-off refers them to the register nearest the mean
arrival, at its late arrival for setup and its early arrival for hold, so
the two references differ by a fixed amount for each clock, which the
comparison takes out and prints (at SS 17.6 ps for setup and 26.1 ps for
hold on ``clk``). Every port must then agree within 5 ps, except inputs with
more than 10 fF of pin capacitance, which must agree within 15 ps: the
``vox_data`` inputs have long nets to their input buffers, which the model
gives as one lumped capacitance, and the outside driver is slower into it.
The resets and scan ports are bounded without a clock, which a model arc
from the clock pin cannot carry, so they are listed and not compared. Keep
their bounds of the functional constraints at chip level.

The port budgets of the functional mode count from the mean arrival of the
clock at the block's registers, not from the clock pin:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay, max
     - Outside delay, min
   * - ``vox_valid``, ``vox_data``, ``vox_ready``
     - ``clk``
     - 300 ps
     - 0
   * - ``pix_ready``, ``pix_valid``, ``pix_last``, ``pix_data``
     - ``clk``
     - 267 ps
     - 0
   * - ``ahb_*`` inputs and outputs
     - ``hclk``
     - 1.25 ns
     - 0
   * - Every port, ``shift`` mode
     - ``clk`` at 10 ns
     - 1.25 ns
     - 0

An input budget of 300 ps means that your logic may take 300 ps from the
block's mean register clock arrival to the block's pin. An output budget of
267 ps means that the block leaves your logic 267 ps from its pin to the
next mean arrival. Clock your neighbouring registers at about the block's
mean register arrival, 299 ps after the ``clk`` pin at SS (run
``025-release-3.1``; 267 ps in release 3.0, 290 ps in release 2.1), to get
those budgets. The Liberty arcs count from
the ``clk`` pin and include the block's tree. ``rst_n`` and ``hresetn`` are
asynchronous, bounded to one core period from the pin with no hold check.
In the functional mode ``test_mode`` and ``scan_en`` are held at 0, and the
scan ports are bounded to one core period without a clock.

Run ``025-release-3.1`` met setup with +50.0 ps at SS, +125.2 ps at TT and
+165.0 ps at FF at 667 ps, and with +8.0, +83.2 and +123.0 ps at 625 ps,
in the functional mode, and with +7,164 ps at SS in the ``shift`` mode.
Hold was met with +24.7, +16.2 and +8.5 ps at SS, TT and FF in both modes
and both grades.

Hand-off views
--------------

``make handoff`` writes the views from the final database into
``build/handoff/`` and reads each one back in a
fresh session. It ends with ``handoff: PASS`` only when every view
reads back, and otherwise names each view that failed. ``HANDOFF_ODB``,
``HANDOFF_FLOW_GDS`` and ``HANDOFF_DIR`` point it at another routed database
and folder.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Read-back check
   * - ``saltpan_vrc.gds``
     - The flow's GDS, merged with an abstract of the SRAM drawn from its
       LEF (outline and pins), or with the SRAM layout that you name in
       ``HANDOFF_SRAM_GDS``
     - One top cell ``saltpan_vrc`` that spans the die, every SRAM instance
       of the routed database on its placement, and no empty cell
   * - ``saltpan_vrc.lef``
     - Abstract at the die's size, with every used layer blocked and the
       keep-out cut out of M1 to M7
     - Size of the die, each pin on the layer and edge of the routed
       database, supply pins on M9 alone, and no obstruction or pin on M1 to
       M7 in the keep-out
   * - ``saltpan_vrc_SS.lib``, ``saltpan_vrc_TT.lib``, ``saltpan_vrc_FF.lib``
     - Timing models
     - Every signal pin, with setup, hold and clock-to-output arcs
   * - ``saltpan_vrc.v``, ``saltpan_vrc_physical.v``
     - Netlist without, and with, the fillers, taps and supply connections
     - Links against the SS Liberty with the instance count of the routed
       database and a timing view for every logic cell
   * - ``saltpan_vrc_SS.spef``, ``saltpan_vrc_TT.spef``,
       ``saltpan_vrc_FF.spef``
     - Extracted parasitics
     - No name that the netlist lacks, and every driver with loads annotated
   * - ``func.sdc``, ``shift.sdc``
     - Constraints of both modes
     - No object that the netlist lacks

The kit ships no SRAM layout, so the GDS carries each SRAM as an abstract
of its outline and pins, drawn from its LEF, with no memory array. Replace
it with the memory's own layout, or name that layout in
``HANDOFF_SRAM_GDS``. ``make stage-report``
writes two tables beside the views from the same database at SS:
``stage_table.txt`` with each arithmetic stage's endpoints, failing
endpoints, worst slack and worst path, and ``fanout_table.txt`` with the
datapath register fanout against the specification's limit of 24 sinks.

Changes in release 1.1
----------------------

Release 1.1 changes one register behaviour. STATUS.PENDING now clears at the
edge of a section's first beat, the edge at which ACTIVE rises, as the
Saltpan-VRC specification describes. In release 1.0 it cleared one edge
later, so a COMMIT that the core took in the cycle after the first beat ended
with ERROR. Your driver may now commit the next set as soon as it reads
ACTIVE at 1 or PENDING at 0. A driver that retries a refused COMMIT works
with both releases.

Release 1.1 is release 1.0's routed database with a functional ECO (run
``011-eco-pending-clear``). No cell was added or moved. One flop was
removed, with its output net, and ten nets were routed again, among them a
clock leaf net and the scan enable net that reached the removed flop. Two
pins of the PENDING logic moved onto an existing net, and two scan chains
exchanged segments to stay within one flop, so the chain contents differ
from release 1.0. Generate test patterns from the 1.1 netlist.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.1 against 1.0
   * - LEF abstract, outline, pin shapes and pin order
     - Unchanged (the LEF is byte for byte the same)
   * - Constraints of both modes
     - Unchanged
   * - GDS, DEF, netlists, SPEF
     - Changed by the ECO: one flop fewer, ten nets rerouted, fillers in
       the removed flop's place
   * - Liberty models
     - Rewritten from the changed database. ``vox_valid`` now also reaches
       PENDING, so its setup arc at SS grew by up to 2.9 ps. Every other
       arc moved by at most 0.2 ps, and the area by 0.36 um2

Changes in release 1.2
----------------------

Release 1.2 delivers the layout of release 1.1 in the form that the
Saltpan-VRC requirements set for a change made as an ECO. Its function and
layout are those of 1.1, and its final DEF is 1.1's byte for byte (run
``013-eco-form``).

The tree keeps the frozen design and the ECO apart. ``rtl/``, ``tb/`` and
the flow are release 1.0's, and ``make`` rebuilds release 1.0's routed
database from them. The RTL change and the bench runs that hold only with
it are patches in ``eco/``, which ``make`` applies to a copy in
``build/eco/src``. The ECO script runs on the frozen routed database. Each
part has its own sign-off configuration, and both include the same locked
limits:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Design
     - Signs off
   * - ``signoff/saltpan_vrc.toml``
     - ``design.json``: release 1.0's RTL and bench, and the frozen layout
       in ``build/saltpan_vrc``
     - The frozen database that the ECO starts from
   * - ``signoff/saltpan_vrc_eco.toml``
     - ``eco/design.json``: the patched RTL and bench, the ECO's netlists
       and the ECO's layout in ``build/eco``, held to the frozen layout by
       a ``[frozen]`` table
     - The delivered layout

The hand-off views come from the ECO's final database. A tree without the
history of the project builds every view, since nothing is taken from an
older commit.

Changes in release 2.0
----------------------

Release 2.0 is a new implementation of the block for less power. At its
ports it behaves as release 1.2 does, cycle for cycle, and its outline,
pins, pin order, port budgets, latency and register map are release 1.2's.
Inside, the registers that hold their value for many cycles have clock
gates of their own (the Saltpan-VRC specification, Clock gating for power),
and the block was laid out afresh by the flow in the frozen outline.

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.0 against 1.2
   * - LEF abstract: outline, pins, obstructions
     - Unchanged, byte for byte (run ``018-release-2.0``)
   * - Constraints of both modes
     - Unchanged
   * - GDS, DEF, netlists, SPEF
     - New layout: 77,441 cells against 83,399, 225 clock gates against
       44
   * - Liberty models
     - Rewritten from the new layout, with the same pins and arcs. The
       arcs moved as described below
   * - Power on the workload at TT
     - 87.9 mW against 101.5 mW (estimate)
   * - Mean clock arrival at the registers, SS
     - 290.5 ps against 316.8 ps. The port budgets count from it and are
       unchanged, so clock your neighbouring registers 26 ps earlier
   * - Scan chains
     - 16 chains, stitched anew by placement, so their contents differ.
       Generate test patterns from the 2.0 netlist

The Liberty models changed in these ways, for a 20 ps input edge at SS
(``scripts/compare_liberty.tcl``, run ``018-release-2.0``):

- Outputs. Release 1.2 drove 130 of its 133 output pins from the smallest
  delay cell, which hold repair had put there, and release 2.0 drives 132
  of them from BUFx2 cells. Clock-to-output arcs are 21 to 26 ps faster at a 2.88
  fF load (median) and about 190 to 240 ps faster at 46 fF, and the output
  transitions at 46 fF are 400 to 550 ps shorter.
- Inputs timed to ``clk``. Setup and hold arcs moved by a median of -4 to
  +3 ps, and by up to 66 ps on single pins whose input buffer and first
  register now sit elsewhere. Pin capacitances changed with the wire to the
  input buffer, the most on ``test_mode`` (24.6 fF, +16.5 fF) and on
  ``vox_data[9]`` (27.2 fF, +12.8 fF).
- Inputs timed to ``hclk``. The ``hclk`` tree reaches the fabric registers
  about 25 ps earlier, so setup arcs grew by a median of 27 to 31 ps and
  hold arcs fell by 23 to 26 ps.
- Clock arcs. The insertion delay arcs of ``clk`` moved by less than 4 ps
  at the lightest edge. The minimum period arcs grew to 672.0 ps for
  ``clk`` (650.8 ps in release 1.2) and 510.2 ps for ``hclk``; see the open
  items.
- Scan ports. The chains of ``scan_in[12]`` to ``scan_in[14]`` now start
  on a fabric flop and ``scan_in[9]``'s on a core flop, and ``scan_out[9]``
  and ``scan_out[14]`` changed the same way, so those arcs relate to the
  other clock.

Changes in release 2.1
----------------------

Release 2.1 hands off release 2.0's layout with new parasitics and timing
models. The RTL, constraints and flow are unchanged, and the final DEF,
GDS, LEF, netlists and SDC files are release 2.0's (run ``020-release-2.1``).

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.1 against 2.0
   * - GDS, DEF, LEF, netlists, constraints
     - Unchanged
   * - SPEF
     - Sign-off's extraction (OpenROAD with the platform's via
       resistances) in place of the layout tool's, which timed the worst
       SS paths 2.2 to 5.7 ps slower (run ``019-timer-agreement``)
   * - Liberty models
     - Written from that SPEF with the timer reading each arc as its
       Liberty table gives it. Same pins and arcs, arcs moved as below
   * - Model check
     - New: ``make handoff`` times each model against the flat design at
       every corner (see Timing models and constraints)

The models changed in these ways, for a 20 ps input edge
(``scripts/compare_liberty.tcl`` on release 2.0's and 2.1's models):

- Minimum period. ``clk`` fell from 672.0 to 644.7 ps at SS (546.1 to
  543.2 ps at TT, 492.4 to 490.3 ps at FF), and ``hclk`` from 510.2 to
  497.3 ps at SS. The old SS value was above the 667 ps period because the
  layout tool's timer added a delay for gate inputs switching together that
  no Liberty table holds, 36.6 ps on the path from
  ``u_pos_weight_gen.x_line[2][0]`` to ``x_current[2][30]``. The new values
  are within 1 ps of 667 ps less sign-off's worst setup slack at each
  corner.
- Setup arcs. On ``clk`` the median moved by -0.5 to +0.1 ps, and single
  ``vox_data`` pins by up to +14.9 ps. On ``hclk`` the median fell by
  about 3 ps at SS (2 ps at TT and FF), and single pins by up to 14.9 ps,
  where the joint-input delay had lengthened their paths.
- Hold arcs. Medians moved by -0.2 to +2.1 ps, single pins by up to
  12.8 ps.
- Clock-tree and clock-to-output arcs. On sign-off's extraction the clock
  tree is 1.3 to 3.7 ps slower at SS, and the clock-to-output arcs follow
  it (median +1.7 ps, -3.4 to +4.4 ps).
- Pin capacitances. 288 pins changed with the port nets' wires, by at
  most 3.7 fF (``vox_data[41]``, 21.0 fF).

Changes in release 3.0
----------------------

Release 3.0 is a new layout of release 2.1's RTL, built at 625 ps, which
serves both grades. The function is release 2.1's cycle for cycle, with
the latency of 23 cycles, and the outline, keep-out, pins, pin order and
port budgets are unchanged. The RTL, the tests of its function and the
proofs against release 1.2 are release 2.1's (run ``024-release-3.0``).

.. list-table::
   :header-rows: 1

   * - View
     - Release 3.0 against 2.1
   * - LEF abstract
     - Byte for byte release 2.1's: the same outline, pins, pin order and
       obstructions
   * - GDS, DEF, netlists, SPEF
     - New layout, with spare cells and decaps (see Spare cells and decaps)
   * - Liberty models
     - New, with the same pins; every arc moves with the new layout, as
       below
   * - Constraints
     - ``func.sdc`` for 1.5 GHz, equal to release 2.1's as the timer reads
       them, and the new ``func_1g6.sdc`` for 1.6 GHz; ``shift.sdc``
       unchanged

The models changed in these ways, for a 20 ps input edge
(``scripts/compare_liberty.tcl`` on release 2.1's and 3.0's models):

- Minimum period. ``clk`` fell from 644.7 to 604.1 ps at SS (543.2 to
  514.2 ps at TT, 490.3 to 466.9 ps at FF), and ``hclk`` from 497.3 to
  458.1 ps at SS, because synthesis and every repair now target 625 ps.
  The SS value is under both periods, and the model check holds it to
  each grade's period.
- Setup arcs. On ``clk`` the median rose by 16 to 18 ps at SS (12 ps at TT,
  11 ps at FF), single ``vox_data`` pins by up to 69 ps, and some fell by
  up to 25 ps. The clock reaches the registers 5 to 10 ps earlier, and the
  input logic was synthesized and placed anew. Every port budget still
  passes in sign-off. On ``hclk`` the median rose by about 5 ps.
- Hold arcs. On ``clk`` the median fell by about 24 ps at SS (17 ps at TT,
  15 ps at FF), so the block asks for less hold outside.
- Clock-tree and clock-to-output arcs. The ``clk`` tree is 5 to 10 ps
  shorter at SS and the clock-to-output arcs follow it (median -9 to
  -13 ps at SS).
- Pin capacitances. 283 pins changed with the port nets' wires.
  ``test_mode`` fell from 25.6 to 0.7 fF, since it now meets an input
  buffer, and single ``vox_data`` pins moved by up to 13 fF.
- Scan ends. The stitcher orders the chains by location, so some chains
  now start or end on a flop of the other clock: the arcs of
  ``scan_in[9]`` to ``scan_in[12]`` and ``scan_out[10]`` to
  ``scan_out[12]`` moved between ``clk`` and ``hclk``.

Both grades were run on the final database. The 1.5 GHz configuration
signs off. In the 1.6 GHz configuration every timing, power, layout and
logic check passes, and the bench's ``ahb`` run does not end: the bench's
``hclk`` is 2.5 ns, exactly four core periods at 625 ps, so each of its
``hclk`` edges falls 42 ps after a ``clk`` edge, and the run waits for one
between 30% and 70% of a ``clk`` cycle until its watchdog. The gate
simulations of that run and the coverage and mutant checks of the
configuration, which need every run to pass first, fail with it, and all
are listed as open. The same run passes at 624 ps on the RTL and the final
netlist, and at 667 ps in the 1.5 GHz configuration, which also measures
coverage and mutants. The 1.6 GHz grade is therefore not signed off. Its
timing closes at 625 ps; the model's SS minimum period is 617.0 ps.

Estimates
---------

The twelve memories are the kit's abstract ``fakeram_256x128``. The kit gives
a LEF and a typical Liberty for it, and no layout. These figures therefore
rest on estimates:

- Power. The SRAMs' share comes from their abstract model.
- Static drop. Each SRAM is modelled as 3 mW.
- SRAM timing. Every corner's timing uses the typical view with a 10%
  derate in place of corner views, so the SRAM arcs in the SS and FF models,
  and the slack of paths through the memories, are estimates.
- Layout. The GDS holds the SRAMs' LEF abstracts, outline and pins only,
  unless you name their layout for ``make handoff``.

Changes in release 3.1
----------------------

Release 3.1 mends the AHB slave's handshake around a core reset. Before it,
a short ``rst_n`` pulse, even one of 30 ps that spans no ``clk`` edge, could
let a write that ends with ERROR change its table entry, because the fabric
half accepted the write on its copy of the core's ready level from before
the pulse. The core reset now clears that copy at once, and a second
two-flop stage retimes it for the fabric half's decisions (the
specification, Resets). An access sampled after ``rst_n`` falls never has
an effect. Normal accesses keep their wait states, and the outcomes after
``hresetn`` are unchanged. The interface's Resets table gives the new
bounds after ``rst_n`` rises, 8 ``hclk`` cycles as before for an access
that must complete normally.

The block has two more synchronizer flops in the fabric half and was laid
out afresh by the flow in the same outline, at 625 ps, with the same spare
cells and decaps (run ``025-release-3.1``).

.. list-table::
   :header-rows: 1

   * - View
     - Release 3.1 against 3.0
   * - LEF abstract
     - Byte for byte release 3.0's
   * - GDS, DEF, netlists, SPEF
     - New layout
   * - Liberty models
     - Rewritten from the new layout, with the same pins; every ``clk``
       arc moves with the deeper clock tree, as below
   * - Constraints
     - ``func.sdc``, ``func_1g6.sdc`` and ``shift.sdc`` unchanged

The new layout's ``clk`` tree reaches the registers 32 ps later at SS (see
Clocks). For a 20 ps input edge the ``clk`` minimum period rose from 604.1
to 617.0 ps at SS (523.9 ps at TT, 475.4 ps at FF), still under both
periods. The clock-to-output arcs on ``clk`` rose by a median of 25 to
29 ps at SS, the setup arcs fell by 26 to 28 ps and the hold arcs rose by
about 32 ps, so clock your neighbouring registers at the new mean arrival.
On ``hclk`` the arcs moved by 10 to 17 ps. ``scan_in[9]`` now relates to
``clk``, and ``scan_in[10]`` to ``scan_in[12]`` and ``scan_out[9]`` to
``scan_out[11]`` to ``hclk``, since the chains were stitched anew
(``scripts/compare_liberty.tcl`` on release 3.0's and 3.1's models, run
``025-release-3.1``).

Open items
----------

- The 1.6 GHz grade is not signed off. Its sign-off run ends SIGNOFF OPEN
  on the rows of ``tb/pending`` alone: the locked bench's ``ahb`` run cannot
  end at 625 ps, and its gate simulations and the configuration's coverage
  and mutant checks fail with it. Its timing closes at 625 ps (+8.0 ps at
  SS), and the model's SS minimum period of ``clk`` is 617.0 ps. The
  1.5 GHz grade has no open item. Releases 1.0 to 1.2 are recorded in runs
  ``010-release-1.0``, ``012-release-1.1`` and ``014-release-1.2``,
  release 2.0 in run ``018-release-2.0``, release 2.1 in run
  ``020-release-2.1``, release 3.0 in run ``024-release-3.0`` and
  release 3.1 in run ``025-release-3.1``.
- The proof of the RTL against release 1.2's RTL as it is ends
  INCONCLUSIVE, because the two copy enable registers have no partner.
  Every other register is proved equal with the copies loaded on every
  edge (``tests/equivalence``). The y and z tap copies and their enables
  rest on the property proof of ``tests/formal``, and every output of the
  block on the lockstep check.
- The models give the ``vox_data`` inputs up to 10.1 ps less setup slack
  than the flat design at SS (6.3 ps at FF), because the model lumps each
  input's long net into its pin capacitance.
- The resets and scan ports are not compared by the model check (see
  Timing models and constraints).
- At 625 ps setup at SS closes by +8.0 ps and hold at FF by +8.5 ps (run
  ``025-release-3.1``). The worst setup path at SS runs from an x tap copy
  of the position generator to a convolver product of lane 2.
- Release 3.1's AHB mend leaves three faults that release 1.0 already had
  (the design review, rows 34 to 36). A ``rst_n`` fall about 100 ps before
  the core's write edge of a table write can half write the entry, since
  the core reset clears the request synchronizer and with it the enable of
  the entry's clock gate. With ``clk`` stopped between the core taking a
  request and acknowledging it, an ``hresetn`` pulse and a new access can
  make the core perform the new address with the old data word. An
  ``hresetn`` fall near an ``hclk`` edge during an access can end it with
  OKAY and no effect, or with an irregular response. None is mended or
  tested.
- The reset write check runs without delays, so the races of a few
  picoseconds between flops that the mend removes are argued in the
  specification, Resets, and not simulated.
- The spare flops are not scan flops, so a register that an ECO makes of
  one is not scanned.
- The SRAM figures are estimates, and the SRAM layout is not part of the
  block.
- ``ahb_htrans[0]`` and ``ahb_hwdata[31:27]`` are not read.
- STATUS.SECTIONS counts modulo 65536. The sign-off bench counts 260
  readouts, past the low byte, and the wrap itself runs only in
  ``make sections-wrap`` (65,538 readouts), outside sign-off.
- A table write that reaches the core in the cycle of a section's first
  beat is used by that section, and one in the next cycle ends with ERROR
  (bench run ``ahb``). The crossing decides which cycle a write reaches, so
  write tables only while STATUS.ACTIVE is 0.
