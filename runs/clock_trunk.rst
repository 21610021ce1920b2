..
   ----------------------------------------------------------------------
   clock_trunk.rst   Plain channels and the core clock trunk
   ----------------------------------------------------------------------

=======================================
Plain channels and the core clock trunk
=======================================

This record covers runs T24 to T26 of the top (runs/runs.rst), all on
engine E7. The RTL is unchanged. T23 is the starting point.

1. Failing lines
================

Two of the project's own checks failed on T23:

::

   FAIL  channels   plain channels wider than 12 um: u_clkrst.u_pll-u_engine2 15.0 um
   wns_core_clk     -4.0 ps  tns  -17.0 ps  failing 11          (9_final, flow extraction)
   flat_timing.setup.func.slow.all   ext/ext  FAIL  -4.0 ps     (flat run of E7 and T23)

The sign-off run S15 passed T23 with setup +2.1 ps, because its
extraction reads the commit unit's paths about 6 ps better than the
flow's.

2. Plain channel beside the PLL
===============================

The PLL (30 um) and its 10 um halo take 50 um of the centre column. With
the column at 60 um, 5 um of rows were left on each side between the halo
and the engines. The placer put no cell in them, so each side was a 15.0 um
plain channel. The column is now 52 um (flow/kepel_chk.tcl), which leaves
1 um beside the halo and 11.2 um plain channels after the PLL snaps to the
site grid. The die shrinks to 622.51 x 390.96 um (243,376 um2, aspect
1.592), within the outline goals.

T24 took the 52 um column alone. It placed with 25 ps of margin, like T23,
but after routing missed by 14.7 ps on 108 endpoints. The earlier 52 um
runs T16 and T17 had been put down to the column, but T18 with the 60 um
column missed by 20.0 ps too. T24 showed the cause lay elsewhere.

3. Cause of the commit unit's misses
====================================

A script of the analysis (outside the flow) followed the clock path of each
failing endpoint and of its startpoint back to the root. On T23 and on T24
every failing path parted from its capture clock at the second level of the
core tree, with 12 or 13 levels on each side, for example on T23::

   launch   u_commit.last_copy[5][5]   clock arrival 460.8 ps (late)
   capture  u_commit.last_copy[1][7]   clock arrival 395.1 ps (early)
   clock reconvergence pessimism       10.4 ps credited
   slack                               -3.99 ps

About 400 ps of clock lay below the split on each side, so the 5%
derates took about 40 ps between launch and capture, and only the 84 ps
above the split was credited back. The registers' latency is that high
because the engines' clock pins must be clocked earlier than the top's
registers by the engines' own insertion delay (about 265 ps at SS). The
tree builder put the engine pins at depth 5 and padded the register
branches with chains of single-fanout buffers at levels 5 to 8, which lie
below the split.

4. Fix
======

Before the tree is built, the clock stage (flow/cts.tcl) moves every
register clock pin of a net that also drives a hardened block's clock pin
behind a buffer of its own (``register_trunk_1`` for the core clock). The
tree builder balances that branch against the engine pins on the trunk,
and the registers' own tree starts below it. On T25 the worst paths share
7 levels of clock with their capture clocks.

T25 met setup in the flow, but the engines' ``rst_n`` then took 293.7 ps of
its 283.7 ps outside share (``make budgets``). That path runs from the core
reset synchronizer in the clock root region to the far engines, about 220 ps
of buffered wire. The synchronizer's last stage is now clocked from one
level up the tree (``early_clock_registers`` in flow/kepel_chk.tcl). Its
hold margins allow it: 74.9 ps to its worst data load, 130.9 ps of removal
at the top's registers, and its own capture from the first stage gains.
T26 is the result.

5. Results
==========

The flow figures of the three runs are given below (slow corner setup,
fast corner hold, flow extraction after the ECO stage).

======================================  ===========  ===========  ===========  ===========
Figure                                  T23          T24          T25          T26
======================================  ===========  ===========  ===========  ===========
Centre column                           60 um        52 um        52 um        52 um
Register trunk, early reset stage       no, no       no, no       yes, no      yes, yes
Widest plain channel                    15.0 um      11.2 um      11.2 um      11.2 um
Setup WNS after routing (ps)            -4.6         -17.8        -2.0         0.0
Setup WNS after the ECO stage (ps)      -4.0         -14.7        0.0          0.0
Failing endpoints                       11           108          0            0
Flat setup, all paths (ps)              -4.0         not run      +1.2         +7.6
Flat hold, fast corner (ps)             +10.6        not run      +10.1        +5.2
``rst_n`` outside share margin (ps)     +9.4         not run      -10.0        +1.1
Cells                                   151,864      151,925      153,962      152,197
======================================  ===========  ===========  ===========  ===========

On T26 the core registers arrive between 422.3 and 461.6 ps at SS (mean
448.2 ps), against 427.6 ps on T23. The engine pins lie within 20.6 ps of
their targets (``make clock-report``). Every engine port group meets its
outside share at both corners and in both modes, the closest being
``scan_out`` (0.4 ps) and ``rst_n`` (1.1 ps) at the slow corner in the
functional mode. The PLL's ``DIV`` and ``BYPASS`` meet their hold to
``REF`` with at least 21.1 ps to spare at the fast corner (``DIV[6]``),
against 18.9 ps on T23. The reference clock's registers also hang behind a
trunk buffer (``register_trunk_2``), since the PLL's ``REF`` pin is a block
clock pin. The tree builder copied ``register_trunk_1`` once, and each copy
drives half of the core registers' tree.

6. Not checked here
===================

The routing overflow and the router's violation counts of T24 and T25
were not kept. T24 and T25 had no sign-off run. T26 passed the whole
sign-off runs of ``make signoff`` (S20, setup +16.7 ps, hold +1.3 ps,
runs/runs.rst).

7. Sign-off of T26
==================

The ``make signoff`` run on a clean checkout of commit 0cdcb7b rebuilt T26
byte for byte and signed it off (run S20). The lines below are taken from
its output, with the timing and drop items read from its report.

::

   PASS  slack        48 of 48 items passed
         0.016651 ns (at least 0), u_commit.walk_hit_offset[75] to u_commit.stage_offset[5]
         0.022276 ns (at least 0), u_egress.skid_word[142] to u_egress.skid_word[129]/SI
   PASS  ir           3 of 3 items passed
         1.72 % (at most 2), 12 mV at u_ingress.g_ram[7].u_ram.u_macro
         1.1896 % (at most 2), 8.33 mV at u_clkrst.u_pll
         1.7601 % (at most 2), 12.3 mV at rebuffer109806
   PASS  drc          3 of 3 items passed
   PASS  clocks       22 of 22 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS kepel_chk: 30 passed; not applicable: lock, frozen, antenna, faults
   make signoff passed

The second slack line is the worst hold path at the slow corner. At the
fast corner the same path keeps 1.3 ps of hold, the report's hold figure.
