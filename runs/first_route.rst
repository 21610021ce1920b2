..
   ----------------------------------------------------------------------
   first_route.rst   First routed runs of both levels
   ----------------------------------------------------------------------

=====================
First routed runs
=====================

1. Engine
=========

Run E3 took the engine from its placement through the clock tree, routing
and GDS. The router left four corner-spacing and twelve spacing markers on
M4, all between abutted buffer macros:

.. code-block:: text

   violation type: Corner Spacing
       srcs: inst:u_buffer.g_slot\[0\].g_macro\[0\].u_ram.u_ram inst:u_buffer.g_slot\[1\].g_macro\[1\].u_ram.u_ram
       bbox = (34.5400, 111.4560) - (34.5600, 111.4560) on Layer M4

The fakeram obstructions cover the whole macro on M1 to M4, so two macros
that touch break the spacing rule. The macros now keep 0.54 um between the
two of a back-to-back pair and 0.96 um between the rows. The first tree
also hung each buffer macro's clock pin (25 fF) on the nearest leaf net,
whose wire then had a 400 ps slew and cost 7,224 hold buffers. Each macro
clock pin now has a BUFx12f of its own beside the pin, driven from the
parent of the nearest leaf buffer, which gave 2,406 hold buffers (mostly
on scan inputs). Run E4 routed with no router markers and no setup or
hold miss.

The first whole sign-off of the engine (run S6, on E4) passed 24 checks
and failed four:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 5 ports meet logic with no buffer or pad between: cmt_accept, cmt_free, ...
   FAIL  ir           fail drop/VDD: 1.0733 % (at most 1), 7.51 mV at sram_clkbuf_8 (121.284, 110.43)
   FAIL  gatesim      fail synth/test=framing: fails from seed1, seed2, seed3, ones: ... room flag differs from the occupancy
   ERROR record       runs/signoff.csv has no row for chk_engine

The flow now buffers every port after the first placement. The macro clock
buffer had been legalized into the 0.96 um gap between the macro rows,
where the rails have no strap, so it now stands outside the macro and its
halo on the pin's own side, and the engine's M5 straps went from 0.12 to
0.216 um. The gate-level runs start from random register values, and the
emission unit's room-flag assertion fired at the first clock edge, before
the reset synchronizer had cleared. The testbench now turns the design's
assertions off until the resets have acted.

2. Top level
============

Run T9, the first routed top, missed the core clock by 138.5 ps with 1,175
failing ends at the slow corner, on extracted parasitics. Most failing ends
were in the emission unit (804) and the commit unit (305):

.. code-block:: text

   Startpoint: u_emit.g_pair[0].g_half[1].u_ram.u_macro
   Endpoint: u_emit.out_data[501]$_DFF_P_
    239.80  639.42 v u_emit.g_pair[0].g_half[1].u_ram.u_macro/rd_out[245] (fakeram7_256x256)
     ... 26 buffers ...
        -138.47   slack (VIOLATED)

Two causes were found. A ring pair's 512 read bits had to reach every byte
lane of the egress, up to 600 um away, in the cycle after the macro's 240
ps access, so the read data is now registered beside each pair (RTL change,
specification section 4.5). Second, the tree builder spent skew on paths:
the top's registers were clocked between 355 and 473 ps, and a commit path
lost 51 ps to it. The tree is now bounded to 20 ps of skew.

Run T10 routed with both fixes and missed by 141 ps. The initial global
route read -53.6 ps, but the design repair on global routes then buffered
12,941 nets (17,349 buffers) for the router's own crosstalk estimate,
which no limit asks for, and setup fell to -167 ps. The global-route stage
now repairs timing alone. Run T11 ended at -0.9 ps on one commit path,
with hold met, and 46 router markers: abutted FIFO and ring macro pairs,
and the top's M6 straps against the engines' bottom edges. The pairs now
keep 0.54 um apart and the engines' grid a 0.54 um halo.

Run T12 routed with no markers, but its placement came out 69 ps short
where T11's had met, and it ended at -42.7 ps (commit unit) and -61.8 ps
(fabric reset synchronizer to ``dsc_valid``). The fabric synchronizers sat
in the clock root region under the PLL, 390 um from their loads and from
the fabric reset port at the south edge; they are now placed freely (run
T13: the fabric clock met). The commit unit's misses were clock skew, not
logic alone:

.. code-block:: text

   Startpoint: u_commit.last_copy[0][1]$_DFFE_PP_   460.85 clock network delay (propagated)
   Endpoint:   u_commit.last_cut[2]$_DFFE_PP_       382.79 clock network delay (propagated)
                                                    -44.47 slack (VIOLATED)

The tree was built with 8 ps of skew on estimated wires but spread the
routed registers over 78 ps. The routed tree is now evened out on extracted
wires before the timing repair, and the top's repairs aim 25 ps past zero
(run T14: -8.3 ps on 14 ends, then 0.0 ps in T15 after the scan change
below resynthesized the top).

The table below gives the slow-corner setup slack of the core clock along
the top's runs.

.. table:: Core clock slack of the top's routed runs

   =====  ===================  ===================  ==============
   Run    After clock tree     Global route         Final
   =====  ===================  ===================  ==============
   T9     -78.1 ps             -158.3 ps            -138.5 ps
   T10    -45.3 ps             -167.3 ps            -141.0 ps
   T11    0.0 ps               -4.6 ps              -0.9 ps
   T12    -81.8 ps             -73.0 ps             -42.7 ps
   T13    -41.3 ps             -40.2 ps             -44.5 ps
   T14    -20.7 ps             -21.5 ps             -8.3 ps
   T15    -22.1 ps             -15.2 ps             0.0 ps
   =====  ===================  ===================  ==============

The flat timing of T9 also showed the PLL halo crossed by a signal wire on
M6 in the 1.08 um core margin north of the PLL, because the halo's
obstructions stopped at the core edge. They now reach the die edge. The
scan shift simulation of T9 found the applied PLL divider on scan chain
49, so that DIV changed 106 times during shift; the divider's flops are
now kept off the chains.

3. Scan chains and the last RTL change
======================================

The floorplan check on the routed T14 found the top's 14 core chains at
1,557 and 1,558 flops, over the 1,500 limit, because the ring pair
registers had added 1,133 core flops. The scan ports went from 50 to 51
and the core now has 15 chains of 1,453 or 1,454 flops (T15). This was the
second and last RTL change that the routed runs called for.

4. What the checks saw fail
===========================

The integration checks of the CI steps were seen to fail on a bad input:
with a copy of the engine's constraints that leaves out the output delays
of the list ports and names a port ``seg_nothing``, they counted 20
unconstrained endpoints and the CI gate read one unmatched name in each
mode. The equivalence check of the routed netlist was seen to fail on a
copy of the engine's netlist with one AND2 turned into an OR2
(NOT-EQUIVALENT, exit 1). The scan shift simulation failed on a copy of
the engine netlist with one scan input reconnected past a flop, and the
reset simulation with a reset left out.
