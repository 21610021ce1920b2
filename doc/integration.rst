=============================
Kepel-CHK integration notes
=============================

.. contents::
   :local:
   :depth: 1

1. Block
========

Kepel-CHK is a hard block of 622.51 x 390.96 um in ASAP7 (core 620.35 x
388.80 um), routed on M1 to M7 with its long edge to the south. It contains
four copies of the engine partition ``chk_engine`` (136.08 x 196.56 um, M1 to
M6) in a row across the north, 26 SRAM macros of its own in the FIFO and ring
rows along the south, and the PLL ``chk_pll`` at the north edge of the 52 um
centre column between the second and third engines. Each engine holds eight
more SRAM macros. The fabric bridge abuts the south edge. The ports, streams
and registers are specified in the Kepel-CHK interface specification, and
the design in the Kepel-CHK specification.

The figures in these notes come from the routed runs T26 (top) and E7
(engine), and each names the run or check that gave it. Both levels are
signed off (runs S19 and S20) and released as 1.0 at commit 2c727a8
(release runs S22 and S23), and section 10 lists the known limits.
Release 1.1, not yet released, changes the top by an ECO (layout T35) that
keeps T26's outline, pins, placement, clock tree and power grid and adds
``LOST_COUNT``. Its hand-off views come from ``make handoff
TOP_DIR=build/kepel_chk_eco``, and its LEF is byte for byte that of T26.
Figures that the ECO changes name T35 or its sign-off run S30; S30 and the
release run S31 gave SIGNOFF PASS.

.. figure:: images/kepel_chk_T26_layout.png
   :width: 600
   :alt: Top level of run T26 with the routing hidden

   Top level of run T26 (byte for byte the layout built at commit 0cdcb7b) with the routing hidden. The engines are blue, the
   SRAMs green and the PLL white, in the purple band of its halo
   obstructions. The standard cells are grey.

.. figure:: images/chk_engine_E7_layout.png
   :width: 250
   :alt: Engine partition of run E7 with the routing hidden

   Engine partition of run E7 (byte for byte the layout built at commit 0cdcb7b) with the routing hidden,
   port edge at the bottom.

2. Hand-off views
=================

``make handoff`` builds the views below into ``build/handoff`` (the make
variable ``HANDOFF_DIR``) from the routed levels in ``build`` (``HANDOFF_FROM``)
and the committed scripts. It starts no layout run. A routed file that is
missing fails the target, and so does a view that the manifest does not find.
Each level has a folder of its own (``chk_engine/``, ``kepel_chk/``), and the
PLL views stand in ``chk_pll/``. The views and their use in chip integration
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - Files
     - Use
   * - layout database
     - ``LEVEL.odb``
     - routed database of the layout tool, for an ECO or a rerun of a step
   * - DEF
     - ``LEVEL.def``
     - routed layout for any other tool, with the engines and macros as
       abstracts
   * - GDS
     - ``LEVEL.gds``
     - mask layout. The top's GDS holds the engines' GDS and the standard
       cells. The SRAMs and the PLL are empty cells, filled from their own
       GDS at the chip level
   * - LEF
     - ``LEVEL.lef``
     - abstract for chip floorplanning and routing, with the pins and the
       obstructions of every used layer
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing model for chip timing. Each corner is written in a session of
       its own, from constraints without driving cells, with the insertion
       delay of the block's tree (``max_clock_tree_path``)
   * - netlist
     - ``LEVEL.v``, ``LEVEL_pg.v``
     - routed netlist without fill, tap and decap cells for simulation and
       flat timing, and with supply pins and every cell for LVS
   * - SPEF
     - ``LEVEL.spef``
     - extracted parasitics. The kit has one set of extraction rules, so one
       file serves the SS, TT and FF corners
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, resolved (section 8.2)
   * - PLL
     - ``chk_pll.lef``, ``chk_pll_ss.lib``, ``chk_pll_tt.lib``,
       ``chk_pll_ff.lib``, ``chk_pll_model.sv``
     - the project's abstract, timing views and behavioural model of the PLL,
       written from its data sheet
   * - timing
     - ``timing/flat_MODE_CORNER.rpt``, ``timing/flat_summary.rpt``,
       ``timing/budgets.rpt``
     - flat timing of both levels in both modes at the slow and fast corners,
       and the engine's port budgets against it
   * - checks
     - ``checks/LEVEL_MODE.rpt``, ``kepel_chk/pll_halo.rpt``
     - the stand-alone reading of each SDC, and the PLL halo check
   * - manifest
     - ``MANIFEST``
     - every view with its path, size and SHA-256, the commit and whether
       the checkout differed from it, and the build folder of the layouts

The Liberty views and every figure that rests on the SRAM macros are
estimates, because the kit models the macros at the typical corner only.

3. Clocks
=========

The block takes two clocks, listed below. The core clock (709.2 ps in
``func``) is made inside by the PLL from ``ref_clk``.

=======  =====  =======  =======  =================  ================
Clock    Edge   func     shift    Setup uncertainty  Insertion, SS/FF
=======  =====  =======  =======  =================  ================
fab_clk  south  1.0 GHz  100 MHz  30 ps              405.7 / 254.3 ps
ref_clk  north  100 MHz  100 MHz  25 ps              317.2 / 206.9 ps
=======  =====  =======  =======  =================  ================

The clocks are asynchronous to each other. Hold is checked with 8 ps of
uncertainty. The insertion delay is the mean arrival at the block's own
registers in run T26, with extracted parasitics, which the port budgets of
section 8.1 count from. The core clock in shift is ``ref_clk`` through the
PLL bypass.

The core clock tree starts at the PLL's ``CLKOUT``. Each engine's ``clk``
pin is reached earlier than the top's registers by about the engine's own
insertion delay, so that registers on both sides of the engine boundary
are clocked together. The arrivals of runs T26 (top) and E7 (engine) are
listed below, as the mean with the skew in parentheses.

======================================  ======  ===============  ===============
Sinks                                   Count   SS (ps)          FF (ps)
======================================  ======  ===============  ===============
top registers, from ``CLKOUT``          21,851  448.2 (39.3)     276.2 (26.4)
engine ``clk`` pins, from ``CLKOUT``    4       161.6 to 184.0   106.2 to 115.3
engine registers, from ``clk``          6,527   266.0 (14.9)     164.9 (13.8)
======================================  ======  ===============  ===============

The engines' registers therefore arrive between 20.6 ps before and 1.8 ps
after the top's mean at the slow corner, and between 5.1 ps before and
4.0 ps after it at the fast corner (``make clock-report``).

The top's registers of each clock that also reaches an engine or the PLL
hang behind a trunk buffer of their own, inserted before the tree is built.
The 21,851 core registers are driven from ``register_trunk_1`` and the 403
reference registers from ``register_trunk_2``, while the engines' ``clk``
pins and the PLL's ``REF`` pin stay on the trunk. The tree builder balances
each trunk buffer against those pins. On T26 the clock stage also copied
``register_trunk_1`` once (``clone_1_register_trunk_1``), and each copy
drives half of the core register tree. Launch and capture of a path
between the top's registers therefore share the trunk, and within one half
the upper levels of the tree too, and the 5% derates count only on the
branches below the point where they part. The last stage of the core reset synchronizer
(``u_clkrst.u_core_path_rst.rst_n``) is clocked from one level up the
tree, ahead of the other registers, so that the engines' ``rst_n`` stays
within its 40% outside share (section 8.3).

The trunk buffers and the root buffers are BUFx24, and the trees are
otherwise built from BUFx8 and BUFx12f. BUFx4 is not used, because its
links in the upper levels of run T22 put the top's registers 59 ps later
than in run T23.

The SDC also creates ``pll_lock`` on the PLL's ``LOCK`` pin, which only
launches the bounded path into the lock synchronizer and has no meaning
outside the block. The duty cycle and jitter that the chip supplies on
``fab_clk`` and ``ref_clk`` must be filled in by the integrator, and must
fit within the uncertainties above.

4. Resets and start-up
======================

4.1 Resets
----------

The block has three reset ports, ``core_rst_n``, ``fab_rst_n`` and
``ref_rst_n``, each active low, asserted asynchronously and released through a
two-flop synchronizer in every domain that it clears. Each must be held low
for at least 100 ns (10 reference cycles), which the Kepel-CHK specification
derives in section 6.3. ``ref_clk`` and ``fab_clk`` must run while a reset is
released. The resets may be asserted and released in any order, alone or
together. The effect of each reset alone at the ports is given in the
interface specification, section 8.

A register reset alone runs the PLL sequence below, which holds the core in
reset, so it also empties the data path. A core reset from any source loses
every object that lies wholly inside the block at that moment. From release
1.1 each such object counts once in ``LOST_COUNT`` (register 0x2C, with
``STATUS`` bit 5), so every object accepted at ``in_`` ends complete, closed
by an abort descriptor, dropped or counted as lost (interface specification,
section 8.3). The bridge tells these apart from its own record of what it
sent and what it saw at ``out_``. ``DROP_COUNT``, ``ABORT_COUNT`` and
``LOST_COUNT`` live in the fabric domain and only ``fab_rst_n`` clears them.

4.2 Start-up and divider sequence
---------------------------------

At power-up ``test_mode`` and ``scan_en`` must be 0 before any reset is
released. A register reset sets the PLL pins to the default divider (141),
and after ``ref_rst_n`` rises the block runs the PLL sequence of the
interface specification, section 6. Every later write to ``PLL_CTRL`` that
changes ``DIV`` or ``BYPASS`` runs it again. The sequence holds the core in
reset and ``in_ready`` low until the PLL has locked and the mask pair is
loaded into the core.

With the PLL model, which locks 200 reference cycles after its divider pins
change, the block is ready within about 2 us of the rise of ``ref_rst_n``.
The lock time of the real PLL must be filled in by the integrator from its
data sheet. A loss of ``LOCK`` while running asserts the core reset and
restarts the settling. Software should change ``PLL_CTRL`` only while no
object is in flight.

5. Supplies and bumps
=====================

The supplies are listed below.

======  =======  =================================================================
Supply  Nominal  Connection
======  =======  =================================================================
VDD     0.7 V    bumps with 16 um pads on a 40 um grid over the die, alternating with VSS
VSS     0 V      the same grid, and one bump of its own for the PLL's ground pin
VDDPLL  0.7 V    one bump of its own over the west side of the PLL halo, 4 mA
======  =======  =================================================================

The bump grid has 16 columns and 10 rows, centred on the die, with the
first pad centred at (11.256, 15.48) um from the die's lower left corner.
With rows and columns counted from 0 at that corner, a pad is VDD where its
row and column numbers add up to an even number and VSS otherwise. The two
sites beside the PLL, columns 7 and 8 of row 9, are given to the PLL's
supplies, so 158 pads feed the core grid. Each of these is joined to every
M7 strap of its rail under its footprint. The block's static drop budget
is 2% at the top and 1% in each engine, which make up the 3% of the
specification on VDD and VSS. ``VDDPLL`` is held to 2% from its bump to
the PLL pins. The drop in the package and the bumps is outside these
shares and must be budgeted by the integrator.

The PLL's ``VDDPLL`` and ``VSS`` pins are M5 shapes 2 um inside its
south-west and south-east corners (``VDDPLL`` at x = 298.368 to 299.352 um).
Each supply runs through the halo to a bump of its own over the halo's side
band next to its pin. The pin's M5 runs down over ten M6 straps of 0.544 um
on a 0.64 um pitch in the halo's south band. These straps run sideways into
the side band, where a column of 0.544 um M7 straps rises to the pad. The
path is estimated at about 1.4 ohm, against the 3.5 ohm that 2% of 0.7 V
allows at 4 mA.

The supply bumps of the PLL in run T26 are listed below.

======  ===================  ==========================  ======================================
Supply  Bump centre (um)     Landing on M7 (um)          Joined to
======  ===================  ==========================  ======================================
VDDPLL  (291.256, 375.48)    x 286.912 to 295.776,       the PLL pin only (14 straps)
                             y 367.48 to 383.48
VSS     (331.256, 375.48)    x 326.912 to 335.776,       the PLL pin (14 straps) and, through
                             y 367.48 to 383.48          M5, the first VSS strap of M6 below
                                                         the halo
======  ===================  ==========================  ======================================

The hand-off LEF of run T26 gives every M7 strap of the core grid as a pin
of ``VDD`` or ``VSS``, and ``VDDPLL`` as the 14 M7 straps of its landing.
The landing of the PLL's ground bump is not a pin of the LEF, because its
path is joined to the core ``VSS`` grid. The drop analysis of sign-off feeds
the PLL's ground from that bump, so the chip must place a ``VSS`` bump
there.

6. Pins
=======

The block has 1,225 pins on the south edge (M5) and 182 on the north edge
(M7), and no signal pin on the east and west edges. The south edge follows
the fabric bridge's order, west to east: for each byte ``k`` from 0 to 63,
``in_data[8k+7:8k]``, ``out_data[8k+7:8k]`` and ``out_cut[k]``, then the
stream controls, the descriptor port, ``fab_clk`` and ``fab_rst_n``, from
x = 2.268 um to 620.268 um. The bridge must keep the same order on its north
edge. The north pins stand in the groups below, west to east, as placed in
run T26. Each engine's 16 scan pins stand over the end of that engine which
holds its own scan ports.

=====================================================================  ===============
Group                                                                  x (um)
=====================================================================  ===============
chains 0 to 7 (``u_engine0``)                                          3.5 to 41.0
``test_mode``, ``scan_en``, chains 32 to 40                            46.8 to 66.3
``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr``, ``reg_wdata``,  67.3 to 143.4
``reg_rdata``
``core_rst_n``, ``ref_rst_n``, ``ref_clk``                             144.5 to 146.5
chains 8 to 15 (``u_engine1``)                                         151.3 to 188.8
chains 16 to 23 (``u_engine2``)                                        433.7 to 471.2
chains 41 to 50                                                        489.4 to 574.0
chains 24 to 31 (``u_engine3``)                                        581.5 to 619.0
=====================================================================  ===============

Each chain has its ``scan_in`` pin west of its ``scan_out`` pin.

7. PLL and halo
===============

The PLL (``u_clkrst.u_pll``, 30 x 30 um, pins on its south side) sits at the
north edge of the centre column, at x = 296.352 to 326.352 um and
y = 359.88 to 389.88 um. A halo of 10 um around it, up to the die edge on the
north, holds no cell, and on M1 to M7 no shape of any net but those on the
PLL's own pins (``REF``, ``CLKOUT``, ``LOCK``, ``BYPASS``, ``DIV[7:0]``) and
its supplies (``VDDPLL``, ``VSS``). The PLL's signal wires enter the halo on
M5 through openings in front of each pin.

The centre column is 52 um wide, so about 1 um of rows is left on each side
between the halo and the engines. The plain channels beside the PLL are
therefore 11.2 um wide, within the 12 um of the specification (layout
targets of run T26).

``make pll-halo`` lists, by net, every wire, via, special wire and pin shape
on M1 to M7 that meets the halo or the PLL, and every instance there, and
fails on a net that is not on a PLL pin and on any instance. It accepts any
shape of the PLL's own nets, which include the supply paths of section 5.

On run T26 it finds the 14 nets of the PLL's pins and nothing else, and no
instance. The twelve signal nets each have one or two M5 wires through the
opening in front of their pin. ``VDDPLL`` and ``VSS`` have the M5, M6 and M7
straps of their supply paths, with their via arrays. A scratch copy of the
T20 database with a signal wire of a new net on M4, a ``VDD`` strap on M3
and a buffer placed in the halo failed the check, which listed the two nets
and the buffer.

Note that ``VSS`` is one of the PLL's own nets, so a core ``VSS`` strap in the
halo would pass the check. The check reports every net that it finds, so such
a strap would show in the list. On T26 the ``VSS`` shapes in the halo are
those of the PLL's ground path alone (two M5, ten M6 and 14 M7 straps).

.. figure:: images/kepel_chk_T26_pll_halo.png
   :width: 350
   :alt: PLL and halo of run T26, signal routing shown

   PLL and halo of run T26 (byte for byte the layout built at commit 0cdcb7b), signal routing shown and
   supply straps hidden.
   The PLL is white, the halo obstructions purple.

8. Timing and budgets
=====================

8.1 Port budgets
----------------

The budgets are the parts of the period used outside the block, counted
from the mean clock arrival at the block's registers. They are listed below.

==========================================  ===========  ================================
Ports                                       Clock        Outside the block
==========================================  ===========  ================================
south inputs and outputs                    fab_clk      450 ps
``in_ready``, ``out_ready``, ``dsc_ready``  fab_clk      400 ps
register port                               ref_clk      5 ns
scan inputs and outputs, shift              their chain  3 ns
scan outputs, func                          their chain  10 ps, not sampled outside
==========================================  ===========  ================================

Every minimum input and output delay is 0. The reset ports have no input
delay. Their path to the synchronizers is bounded by a maximum delay of
709 ps without clock latency, and their removal is not checked. Every
crossing between the clocks is bounded the same way, with its hold check
dropped.

8.2 Hand-off constraints
------------------------

The committed constraints take the port budgets from the mean clock
arrival through a helper of the sign-off installation. The hand-off SDC of
each mode is written after the constraints are read with that mode on the
routed database with the tree built, so it names each budget's reference
pin and needs no helper. Each one is then read in a fresh session in which
sourcing the helper stops the session, and ``check_setup`` and the worst
slack must equal those of the committed constraints. On runs T26 and E7
both levels pass in both modes (``make handoff-sdc``). ``check_setup`` on the
top lists only the three reset ports without input delay and the unread
address bits ``reg_addr[1:0]``, as it does with the committed constraints,
and on the engine it lists nothing. The worst slack of the top at the slow
corner is 10.48 ps for setup and 27.86 ps for hold in ``func``, the same
with both sets of constraints. The SDC keeps the board drivers
(``BUFx2_ASAP7_75t_R`` on every input) and loads (5 fF on every output).

8.3 Partition budgets
---------------------

The engine's ports are registered inside the partition and meet a register
of the top on the same core clock edge, so the core period is shared between
the levels. The outside shares of the specification, section 11.2, are
listed below with the 709.2 ps period.

==================================  =============
Engine ports                        Outside share
==================================  =============
``seg_`` inputs, ``cmt_`` inputs    60%, 425.5 ps
``lst_`` outputs                    60%, 425.5 ps
``seg_release``, ``seg_left``       60%, 425.5 ps
``rst_n``                           40%, 283.7 ps
``scan_in``, ``scan_out``           60%
==================================  =============

``timing/budgets.rpt`` sets each share against the delay outside the engine
in the flat run, which links the routed top with the four routed engines and
both levels' SPEF, one session per mode and corner. The slow corner of the
functional mode gave the figures below on runs T26 and E7, for the worst pin
of each group over the four engines.

==================================  ======  =======  =======  ===========
Engine ports                        Share   Outside  Margin   Flat setup
==================================  ======  =======  =======  ===========
``seg_`` inputs                     425.5   389.9    35.6     106.5
``cmt_`` inputs                     425.5   371.2    54.3     135.0
``lst_`` outputs                    425.5   372.2    53.3     143.0
``seg_release``, ``seg_left``       425.5   386.3    39.2     143.0
``rst_n``                           283.7   282.6    1.1      69.2
``scan_out``                        425.5   425.1    0.4      90.5
==================================  ======  =======  =======  ===========

All figures are in ps. Every group is within its share at the fast corner
and in the shift mode, and at the slow corner every group is within its
share too, so an engine rebuilt to use its whole inside share keeps these
paths. The flat setup slack is that of the worst path through the group.
On the release 1.1 top T35 the ``scan_out`` group takes 425.9 ps at the slow
corner, 0.4 ps over its share (flat setup 89.7 ps): its path is that of T26,
and the core clock reaches ``u_engine0`` 0.8 ps later, because two nets of
the clock tree extract 0.3 fF more beside new nets of the ECO. An engine
rebuilt to use its whole inside share would need that 0.4 ps back at the
top.
On runs T20 and E6 four groups were over their share (``seg_`` inputs by
18.0 ps, ``lst_`` outputs by 8.3 ps, ``rst_n`` by 49.9 ps, ``scan_out`` by
70.0 ps), on T22 one (``scan_out``, 6.8 ps), and on T25 one (``rst_n``,
10.0 ps), which the early reset stage of section 3 brought back within its
share.

Flat timing (``timing/flat_summary.rpt``) of runs T26 and E7 meets setup
and hold in both modes at both corners. The worst setup slack is 7.6 ps, in
the functional mode at the slow corner, and the worst hold slack is 5.2 ps,
at the fast corner in both modes. The PLL's ``DIV`` and ``BYPASS`` meet
their 80 ps setup and 40 ps hold to ``REF`` at both corners, in the flat
run and on the top alone, with 21.1 ps of hold to spare at the fast corner
(``DIV[6]``).

9. Scan
=======

Scan shifts at 100 MHz with ``test_mode`` = 1 and ``scan_en`` = 1, which
bypass the PLL, so every chain runs on the reference clock. The 51 chains
map to the ports as below. Each chain holds flops of one clock domain only
and needs no lockup latch. The flop counts are those of runs T35 (the top
of release 1.1) and E7.

========  ===============================================================  ==============================
Chains    Flops                                                            Flops a chain
========  ===============================================================  ==============================
0 to 31   chain ``8e + c`` is chain ``c`` of ``u_engine<e>`` (e = 0 to 3)  815 or 816
32 to 46  the top's core-domain flops                                      1,453 or 1,454 (21,807 in all)
47 to 49  the top's fabric-domain flops                                    1,104, 1,019, 1,019 (3,142 in all)
50        the top's reference-domain flops                                 338
========  ===============================================================  ==============================

``test_mode`` may change only while all three resets are asserted, and the
resets must stay asserted for at least their minimum length after it falls.

10. Known limits
================

One ``make signoff`` on a clean checkout rebuilt E7 and T26 and gave
SIGNOFF PASS on the engine (run S19) and on the top (run S20, setup
+16.7 ps and hold +1.3 ps at the top), and every one of the project's own
scripts passed. The release runs S22 (top) and S23 (engine) on commit
2c727a8, the release 1.0, passed on the same build with the same figures.
The static IR drop of T26 in run S20 is 1.72% on VDD,
1.76% on VSS and 1.19% on ``VDDPLL``, against 2% for each at the top, on
top of the engine's 0.73% (S19 on E7). The project's pending list holds no
open item. The README gives the targets against the latest results.

The limits that remain are properties of the design and its models, not
sign-off items. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - top Liberty
     - the timing model leaves out exceptions given with ``-through`` or
       ``-to``, so it may be tighter than the block on those paths
   * - SRAM timing
     - typical-only models, derated by 10%. Every figure that rests on them
       is an estimate
   * - small objects
     - objects of 64 bytes reach 15,996 bytes per 1,000 core cycles at 16
       positions and 14,621 at 8 (run P1), against targets of 36,000 and
       18,000 (Kepel-CHK specification, section 11.1)
   * - dense mask pairs
     - the throughput target applies to mask pairs of at least 8 loose
       bits, and run P1 met it at 8 loose bits at both sizes. A denser pair
       overflows the engine's hit list in most segments and falls below the
       target. Under the default strict mask, with random objects of 60 to
       120 KiB, run P1 gave 28,310 bytes per 1,000 core cycles at 7 loose
       bits and 20,065 at 6 at 16 positions, and 14,218 and 9,975 at 8
       positions (Kepel-CHK specification, section 11.1)
   * - last beat at a reset's assertion
     - ``in_ready`` falls combinationally when a core reset is asserted,
       asynchronously to ``fab_clk``. A fall within the bridge's 400 ps
       before an edge can let the bridge take a last beat as accepted that
       the block did not take, and that object is then neither dropped nor
       counted as lost (design review, row L-4)
   * - objects over 2^40 bytes
     - an object closed at its offset overflow leaves the egress open flag
       set, so the next core reset can count one object more as lost than
       it loses (interface specification, section 8.3; design review, row
       L-5). Not tested
   * - power and IR drop
     - sign-off adds the specification's macro power estimate to each
       SRAM's own Liberty power (engine run S24: 51.6 mW of macro power, of
       which 20.0 mW is the estimate for its eight macros), so the power
       and static drop figures are conservative on that account

The integrator must fill in the package and bump drop (section 5), the
clock quality at the ports (section 3) and the PLL's lock time (section
4.2).
