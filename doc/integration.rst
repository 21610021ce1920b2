=============================
Kepel-CHK integration notes
=============================

1. Block
========

Kepel-CHK is a hard block of 630.72 x 395.28 um in ASAP7 (core 628.56 x 393.12
um, routed run T15), routed on M1 to M7 with its long edge to the south. It
contains four copies of the engine partition, 58 SRAM macros and the PLL. The
fabric bridge abuts its south edge. The register port, reference clock, resets
and scan ports are on the north edge, and the east and west edges have no pins.
The ports, streams and registers are given in the Kepel-CHK interface
specification and the design in the Kepel-CHK specification.

2. Hand-off views
=================

The Makefile builds the views below from a clean checkout. They come from the
last routed database of each level.

=======  ================================================================================
View     Content
=======  ================================================================================
GDS      the top with the four engines and every macro merged, the PLL as its abstract
LEF      top abstract with pins on the south and north edges and obstructions on M1 to M7
Liberty  timing model of the top at SS (0.63 V, 100 C), TT and FF
netlist  Verilog of the top and of ``chk_engine``, with the engines as instances
SPEF     parasitics of the top and of each engine, at each corner
SDC      constraints of the modes ``func`` and ``shift``
PLL      the project's LEF, Liberty at three corners and behavioural model of ``chk_pll``
=======  ================================================================================

The Liberty and every figure that rests on the SRAM macros are estimates,
because the kit models the macros at the typical corner only. Flat timing of
the two levels with extracted parasitics is a separate run, and its report
comes with the views.

3. Clocks
=========

The integrator provides two clocks, listed below. The core clock is made
inside by the PLL.

=======  =======  =======  ========================================================
Clock    func     shift    Requirement
=======  =======  =======  ========================================================
fab_clk  1.0 GHz  100 MHz  from the fabric bridge, 30 ps setup uncertainty budgeted
ref_clk  100 MHz  100 MHz  PLL reference, register port, reset sequencing
=======  =======  =======  ========================================================

The clocks are asynchronous to each other. The south ports have 450 ps of the
fabric cycle outside the block (400 ps for ``in_ready``, ``out_ready`` and
``dsc_ready``), and the register port 5 ns of the reference cycle. Hold is
checked with 8 ps of uncertainty.

4. Resets and start-up
======================

The block has three reset ports, ``core_rst_n``, ``fab_rst_n`` and
``ref_rst_n``, each active low, asserted asynchronously and released through a
synchronizer in its own domain. Each must be held low for at least 100 ns, and
``ref_clk`` and ``fab_clk`` must run when the resets are released. The
release order is free. At power-up ``test_mode`` and ``scan_en`` must be 0
before any reset is released.

After the release the block runs the PLL sequence on the reference clock,
locks the PLL at 1.41 GHz, loads the default mask pair into the core and then
raises ``in_ready``. With the PLL model this takes about 200 reference cycles
(2 us), set by the PLL's lock time.

A reset of one domain alone may be applied in operation, with the effects
given in the Kepel-CHK interface specification, section 8. Note that a
register reset alone always runs the PLL sequence, which holds the core in
reset, so it also empties the data path as a core reset does. A core reset,
from any source, loses every object that lies wholly inside the block at that
moment without a descriptor or a count, so the fabric bridge must treat every
object that it sent and did not see closed at the output as lost.
``DROP_COUNT`` and ``ABORT_COUNT`` live in the fabric domain and only
``fab_rst_n`` clears them.

5. Supplies and bumps
=====================

The supplies are listed below.

======  =====  ========================================================================
Supply  Value  Connection
======  =====  ========================================================================
VDD     0.7 V  bumps with 16 um pads on a 40 um grid over the die, alternating with VSS
VSS     0 V    the same bump grid, shared with the PLL
VDDPLL  0.7 V  one bump of its own beside the PLL, south of its halo, 4 mA
======  =====  ========================================================================

Each bump is joined to every M7 strap under its pad. The block's static drop
budget is 2% at the top and 1% in each engine, which makes up the 3% of the
package-to-cell limit on VDD and VSS. ``VDDPLL`` is held to 2% from its bump to
the PLL pins. The drop in the package and bumps is outside these shares.

6. Pins
=======

The south edge follows the fabric bridge's order, west to east: for each byte
``k`` from 0 to 63, ``in_data[8k+7:8k]``, ``out_data[8k+7:8k]`` and
``out_cut[k]``, then the stream controls, the descriptor port, ``fab_clk`` and
``fab_rst_n`` (1,225 pins). The bridge must keep the same order on its north
edge. The north edge carries 182 pins. Each engine's 16 scan pins stand over
the end of that engine which holds its own scan ports. Between the first two
groups lie, west to east, ``test_mode``, ``scan_en``, the top's chains 32 to
40, the register port, ``core_rst_n``, ``ref_rst_n`` and ``ref_clk``, and the
top's chains 41 to 50 lie between the last two. The PLL and its 10 um halo
sit at the north edge in the centre column, and no top-level wire or cell may
enter the halo on M1 to M7.

7. Scan
=======

Scan shifts at 100 MHz with ``test_mode`` = 1 and ``scan_en`` = 1, which
bypass the PLL, so every chain runs on the reference clock. The 51 chains map
to the ports as below. Each chain holds flops of one clock domain only, and
needs no lockup latch. The flop counts are those of the routed run T15.

========  ===============================================================  ==============================
Chains    Flops                                                            Flops a chain
========  ===============================================================  ==============================
0 to 31   chain ``8e + c`` is chain ``c`` of ``u_engine<e>`` (e = 0 to 3)  815 or 816
32 to 46  the top's core-domain flops                                      1,453 or 1,454 (21,807 in all)
47 to 49  the top's fabric-domain flops                                    1,018 or 1,019 (3,056 in all)
50        the top's reference-domain flops                                 321
========  ===============================================================  ==============================

Every chain is within the limit of 1,500 flops. The resets must be applied
after ``test_mode`` falls.

8. State
========

The block is not signed off. Each open item stands in the project's pending
list with its figure and cause, and the README gives the targets against the
latest measured results. Views handed over before sign-off come from the best
routed database and carry its open items.
