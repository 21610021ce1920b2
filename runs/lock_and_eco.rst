..
   ----------------------------------------------------------------------
   lock_and_eco.rst   Lock path bound, ECO stage and layout T20
   ----------------------------------------------------------------------

=========================================
Lock path bound, ECO stage and layout T20
=========================================

1. Failing lines
================

The CI steps on a clean clone of commit 3438d49 failed only on the early
sign-off run of the top, in the sdc check of both modes:

.. code-block:: text

   FAIL  sdc   no_help/func: u_clkrst.u_pll/LOCK: set_input_delay on an
               inner pin replaces the paths that reach it

2. Lock path
============

``LOCK`` has no timing arc in the PLL's views, because the data sheet gives
it as asynchronous. Its path into the lock synchronizer had been started
by an input delay of a virtual clock on the PLL pin, which the sdc check
refuses on any inner pin. Two other forms were tried in a timing session
on the routed top: ``set_max_delay -from`` the pin (not a valid start
point, STA-1554) and ``-through`` the pin (no path, and the synchronizer's
first stage stays unconstrained).

The SDC now creates the clock ``pll_lock`` on the pin itself. The path to
``u_clkrst.u_lock_sync.meta`` is then launched by that clock and keeps its
crossing bound (709 ps without clock latency, hold false). The clock has
no specified period, so the sign-off configuration gives it one reference
cycle with the reason that the bound replaces it. The project's clock
report names ``pll_lock`` as a launch-only clock and fails if it ever
reaches a register clock pin.

.. table:: Lock path checks

   ===========================================  =================================
   Check                                        Result
   ===========================================  =================================
   early run of the top, T19 placement          sdc 23 of 23, exceptions, constrained pass
   crossings, routed T19                        9 of 9 (synchronizer entry matched)
   lock path slack, routed T19, no parasitics   +681.4 ps against the 709 ps bound
   ===========================================  =================================

3. Layout T20
=============

The new clock entered every stage's inputs, so the top was laid out again
(T20). Synthesis gave the same netlist, but timing-driven placement moved
a few cells, and the commit unit's paths came out worse than in T19:
-24.9 ps after the tree and -27.5 ps after routing, against -21.7 ps and
-17.3 ps.

The ECO stage left -27.6 ps. Each of its rounds began with the slew and
capacitance repair, which put about 1,000 buffers on pins at their
limits and lost about 170 ps by it, so every round was undone. Slew and
capacitance are repaired by the route stage, so the ECO stage now leaves
that step out. On the same routed database its first round was then kept,
and late nets that went round were given new ways. The layout tool's own
lines are kept with the tool settings (tools/, ECO log of T20).

.. table:: ECO rounds on the routed T20, setup slack of the core clock

   =====================  ======================  ======================
   Round                  With the slew repair    Without it
   =====================  ======================  ======================
   start                  -27.5 ps                -27.5 ps
   1                      -191.5 ps, undone       -13.9 ps, kept
   2                      -209.3 ps, undone       undone, too little gain
   3                      -211.9 ps, undone       not run
   late nets rerouted     not run                 -11.5 ps
   =====================  ======================  ======================

The engine passes through the stage unchanged, as before.

.. table:: Core clock of the top, slow corner, flow extraction

   ======================  ==========  ==========
   Stage                   T19         T20
   ======================  ==========  ==========
   after the tree          -21.7 ps    -24.9 ps
   routed                  -17.3 ps    -27.5 ps
   ECO stage               -12.3 ps    -11.5 ps
   endpoints failing       71          196
   ======================  ==========  ==========

4. The remaining miss
=====================

The failing paths run from ``last_copy`` and ``walk_hit_offset`` registers
to ``last_copy``, ``last_cut``, ``stage_offset`` and ``state`` in the
commit unit. The path report of T20 splits the worst one (-27.6 ps before
the ECO stage) as 502 ps of logic through 20 gates, 27 ps of buffers, 76
ps of wire and 36 ps of skew against it. Launch and capture registers sit
at the same depth of the tree, but their branches part after its sixth
buffer, and the launch branch has smaller buffers (a BUFx4 at 55 ps slew)
than the capture branch.

A tree with skew spent on data paths was tried in a scratch run
(``clock_tree_synthesis -useful_skew 30``): it built the same tree,
because the 20 ps skew limit of the tree is already taken by the reserve
for legalizing and routing (54 ps reserved). Raising that limit
would also widen the skew at the port registers, which the clock check
holds to 30 ps, so it was not tried on a full layout.

5. Not run or not checked
=========================

The clocks check of the sign-off command was started on T19 with the new
clock and stopped unfinished when T20 replaced it. The whole sign-off run
of T20 is listed in runs/runs.rst.
