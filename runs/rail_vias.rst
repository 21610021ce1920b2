..
   ----------------------------------------------------------------------
   rail_vias.rst   Top DRC rule M4.W.3 and the repair's price of area
   ----------------------------------------------------------------------

=============================================
Rail vias, stale top stages and repair prices
=============================================

This record covers runs E7, T21, T22 and T23 and the sign-off runs S13
to S15 on them (runs/runs.rst). The RTL is unchanged.

1. DRC rule M4.W.3 at the top
=============================

Failing lines
-------------

The whole sign-off run S11 of the top on T20 failed its drc check on one
rule::

   FAIL rule/M4.W.3   2879 markers, first at (463.30, 389.86) um;
                      stock blocks have none

The rule of the kit's deck refuses an M4 shape narrower than 481 nm along
the track whose other side is an even multiple of M4's 24 nm width.

Cause
-----

The rule alone (the deck's lines for M4.W.3, run in KLayout on the GDS
files, outside the sign-off command, as a search aid) found markers only
in one via cell, ``VIA_via4_5_216_96_2_1_250_58``, which the engine's
grid places where its 0.216 um M5 straps cross the 96 nm M4 supply rails
of its buffer macros (``fakeram_256x128``). The grid fills each crossing
with M4 of the via's own, 0.216 x 0.096 um: 5,474 such vias in each
engine. The first marker of S11 lies in ``u_engine2``, over one of its
buffer macros.

The macro has no layout. In the engine's own run the sign-off command
draws a black box as its LEF pins and does not count markers that lie
inside them, so the landing merged with the rail and S10 passed. At the
top the engine is a macro with a layout, and its buffer macros are empty
cells inside it: nothing is drawn over the landing, and each stands
alone. The landing is legal beside the real macro's rail and illegal
without it.

Fix
---

The engine's grid script (flow/pdn_chk_engine.tcl) replaces each M4-M5
via over a buffer macro by a via of one row of 24 nm cuts (three under a
full strap, fewer where the strap passes the rail's end), whose M4 is one
minimum width tall, lies on the lowest M4 track inside the rail and ends
within the rail's length. It is legal with the macro's metal and without
it.

Two tries before it did not remove the landing: ``-max_rows 1`` and
``-fixed_vias VIA45`` on the grid's connection still filled the crossing
with 96 nm of M4, and ``-min_width_layers M4`` left the via unchanged. A
first version of the replacement centred a full-width via on every
crossing and covered the macro's own signal pins where a strap passes
the rail's end (the router stopped on 68 pins without access, DRT-0073);
the vias are now cut to the rail's length.

Figures
-------

.. table:: Rule M4.W.3

   ===================  ==========================  ===================
   Layout               Rule alone (search aid)     Sign-off drc
   ===================  ==========================  ===================
   E6 / T20             2 edges in the via cell     2,879 markers (S11)
   E7                   none                        passes (S13)
   T21 (E7 inside)      none                        not run
   T22 (E7 inside)      none                        passes (S14)
   T23 (E7 inside)      not run                     passes (S15)
   ===================  ==========================  ===================

S13 to S15 sampled the die's windows as every drc run does (56 of 280
for the engine, 512 of 2,560 for the top); no marker of a rule beyond the
stock ones was found in any.

Cuts onto each rail crossing went from two to three under a full strap.

2. Top stages that did not redo
===============================

After the engine changed, ``make top`` redid only the top's floorplan and
GDS: the later stages listed the previous stage's database and their
scripts as inputs, but not the engine's timing views that they time with,
and the floorplan's database came out the same. The placement, tree,
route, ECO and final stages of each level now list the lower levels'
views (Makefile). T21 is the top rebuilt from placement on.

3. The repair's price of area
=============================

Failing lines
-------------

T21 routed at -22.8 ps on ``core_clk`` and left the ECO stage at -22.9 ps
(236 endpoints in the commit unit). At the tree, route and ECO stages of
T20 and T21 alike, each repair ended with a note that its further steps
gained less than they cost in area (at this slack, 1 % of the period was
worth 2.4 % of the cell area), while the top's core had about 3.7 times
its cells' area free.

Cause and fix
-------------

The repair prices cell area against period by a default that suits a full
core. The top's core holds the cells once and has room for more. The top
now sets ``area_per_period`` to 20 (percent of cell area for 1 % of the
period), which the tree, route and ECO repair hooks pass on (tools/); the
engine, whose core is full, keeps the default and came out byte for byte
as E7.

Figures
-------

.. table:: Top after each stage, core_clk at the slow corner (flow extraction after routing)

   =====  ==========  ==========  ==========  =========  ===========  ==========
   Run    Tree (ps)   Route (ps)  ECO (ps)    Failing    Cells        SLVT share
   =====  ==========  ==========  ==========  =========  ===========  ==========
   T20    -24.9       -27.5       -11.5       194        150,789      18.7%
   T21    -18.6       -22.8       -22.9       236        148,601      18.7%
   T22    -14.0       -10.0       -10.1       71         151,729      21.3%
   =====  ==========  ==========  ==========  =========  ===========  ==========

The worst paths of T22 run from ``walk_hit_offset`` registers to
``last_copy`` in the commit unit: the launch register's clock arrives
518 ps after the edge and the capture register's 456 ps, with 11 ps of
common path credited back. The ECO stage of T22 kept its first round and
undid its second, and ended with the note that a higher price seldom pays.

In the flat run of E7 and T22 (``make flat-timing``) setup is -10.2 ps on
74 commit unit endpoints, hold +10.1 ps, the ``lst_``/``cmt_`` group
+109.7 ps and the ``seg_`` group +88.0 ps at the slow corner; ``DIV`` and
``BYPASS`` keep at least 21.7 ps beyond their 40 ps hold at the fast
corner. ``make budgets`` leaves one group over its share, ``scan_out`` in
the functional mode by 6.8 ps (the shares of ``seg_in``, ``lst_out`` and
``rst_n``, over in E6/T20, are now met).

4. The clock trees' buffers
===========================

Failing lines
-------------

The whole sign-off run S14 on T22 ended SIGNOFF OPEN, with every check
passed but slack::

   OPEN slack   setup/func/SS: -0.003444 ns, u_commit.walk_hit_offset[480]
                to u_commit.last_copy[18][7]; 5 of 56503 endpoints miss

Cause
-----

The worst path of S14 launches from a leaf 519.5 ps after the PLL's
``CLKOUT`` and captures at a leaf 459.2 ps after it, both with the 5%
derates, and only 11.0 ps of common path is credited back: the two
branches part after the tree's second level. The launch branch holds
BUFx4 links from its third level down (``clkbuf_3_1_0``, ``clkbuf_5_2_0``,
``clkbuf_7_3_0`` to ``clkbuf_9_5_0``), each of about 30 to 50 ps, and is
one level shorter than the capture branch. Weak links in the upper levels
lengthen the whole tree, and every picosecond of a branch that is not
shared counts twice under the derates.

Fix
---

The clock trees of the top are built from BUFx8 and BUFx12f only
(flow/kepel_chk.tcl). Placement is the same as T22's (same placed
database); the tree and everything after it were built anew (run T23).

Figures
-------

.. table:: Top before and after, slow corner

   ==========================================  ===============  ===============
   Figure                                      T22              T23
   ==========================================  ===============  ===============
   core_clk, after the tree (flow)             -14.0 ps         0.0 ps
   core_clk, after routing (flow)              -10.0 ps         -4.6 ps
   core_clk, final report (flow)               -10.2 ps, 74     -4.0 ps, 11
   top registers' mean arrival, SS             486.7 ps         427.6 ps
   top registers' skew, SS                     37.9 ps          19.8 ps
   flat setup, every path                      -10.2 ps         -4.0 ps
   flat hold, every path                       +10.1 ps         +10.6 ps
   flat setup through lst\_ and cmt\_          +109.7 ps        +148.7 ps
   engine port groups over their share         1 (scan\_out)    none
   cells                                       151,729          151,864
   SLVT share                                  21.3%            23.1%
   sign-off setup, func SS                     -3.4 ps (S14)    +2.1 ps (S15)
   ==========================================  ===============  ===============

A sign-off run of the slack and electrical checks alone on T23 (an early
look, stopped before its clocks check finished) found no setup miss and
failed only on the pending row of the top's setup, which was then
removed. The flow's extraction stays about 6 ps more pessimistic than the
sign-off's on these paths (T22: -10.2 against -3.4 ps), so the flow's
own gate still lists -4.0 ps (signoff/pending).
