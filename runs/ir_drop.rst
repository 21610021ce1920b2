..
   ----------------------------------------------------------------------
   ir_drop.rst   Static drop at the top, runs T16 to T18
   ----------------------------------------------------------------------

===========================
Static drop at the top
===========================

1. Failing lines
================

The whole sign-off run S9 on T15 failed the static drop check on all three
supplies of the top, against the 2% share of the specification (section
10.2).

.. code-block:: text

   FAIL  ir    drop/VDD     7.2273% (at most 2), 50.6 mV at u_engine3 (561.408, 293.037)
               drop/VSS     7.4436% (at most 2), 52.1 mV at u_engine3 (561.408, 292.653)
               drop/VDDPLL  7.0086% (at most 2), 49.1 mV at u_clkrst.u_pll (302.748, 365.2)

2. Cause
========

The per-segment current file of the check (``ir/VDD.current.csv``) and the
voltage of every pin (``ir/VDD.voltage.csv``) were read for VDD. They show
four causes, in order of weight.

- The analysis draws a hardened block's current at the middle of each of
  its supply pin shapes. The engine abstract gave each M6 strap as one
  shape, so each engine's 120 mA (84.3 mW, its own run) entered the top grid
  at 36 points in one column at the engine's centre, 3.3 mA a point. The
  top M7 straps within 30 um of that column carried it all, 10.7 mA in the
  worst strap.
- Each pad fed one point on each M7 strap under it, so up to 2.6 mA left
  that point along a 0.544 um strap (1.9 mV per um next to the point).
- The bump array started at the south-west corner with ``int(die / pitch)``
  rows and columns, so no bump stood north of y = 340 um or east of
  x = 580 um, and ``u_engine3`` fills the north-east corner.
- Each FIFO macro draws 7.7 mW (its Liberty at the workload's activity) on
  an 8.4 um width, fed through the one M5 VDD strap over it. The FIFO row
  holds 18 of them along the south edge, about 140 mW, three times the die's
  mean density.

``VDDPLL`` ran as one M5 wire of the pin's width (0.984 um) for 28 um to its
landing, 13 ohm where the specification allows 3.5 ohm.

3. Trials
=========

The grid was first tried in scratch drop analysis sessions on the routed
T15 layout, with the instance powers of S9, the kit's layer resistances and
the same feed-point model. They are not part of the flow, and their
figures are estimates for VDD alone. The first row reproduced S9's figure.

.. table:: Worst VDD drop in the trials, T15 layout

   =====  ===================================================================  =========
   Trial  Change                                                               Drop (mV)
   =====  ===================================================================  =========
   E0     as S9                                                                50.6
   E1     pad points every 1 um along each strap under the pad                 42.6
   E2     bump array centred, covering the die                                 45.6
   E3     E1 and E2                                                            37.8
   E4     E3, engine supply pins as pieces of each M6 strap                    33.5
   G1     E4, M5 pairs every 2.7 um                                            27.5
   G2     G1, M6 straps of 0.576 um                                            21.1
   H2     G2, M5 pairs every 1.08 um over the FIFO macros                      19.0
   B1     H2 at 0.544 um M6, second M6 pair and M7 straps over the FIFO row    13.7
   C1     B1 with 0.288 um M6 outside the FIFO row                             16.2
   =====  ===================================================================  =========

With the engine pins in pieces (E4) the engines' own pins dropped 2.2 to
2.8 mV, so the rest of the drop lay in the south band. There the FIFO
macros are point loads of 11 mA, 40 um and more from the nearest bump of
their rail, and the drop builds up in the mesh around them. A row of bumps
over the FIFO row (H1, 21.6 mV) did worse than the centred array.

4. Layout runs
==============

Three layouts were made. T16 took the G2 grid with 0.544 um M6 everywhere
and a 52 um centre column (the plain channel fix of the floorplan record).
Its global route overflowed in the commit unit's region (horizontal
congestion on M6) and the routed top missed by 22.1 ps on ``core_clk``.
T17 kept M6 at 0.288 um and added the south band straps, but still with the
52 um column: the commit unit's ``last_copy`` paths missed by 25.1 ps, and
a wrong order of the rails in the band's new M6 pairs gave 8 shorts. T18
returned to the 60 um column of T15, with the T17 grid and the band fixed.

The grid of T18, as it stands in ``flow/pdn_kepel_chk.tcl``:

- bumps on the 40 um grid with 16 um pads, centred on the die (16 by 10),
  with a source point every 2 um along each M7 strap under each pad;
- M5 pairs of 0.12 um every 2.7 um, M6 pairs of 0.288 um every 5.4 um and
  M7 pairs of 0.544 um every 2.688 um (20% a rail);
- M5 pairs every 1.08 um over each FIFO macro;
- up to 5.4 um above the FIFO row, a second M6 pair of 0.544 um between the
  grid's pairs and a second M7 strap of each rail in every pair gap;
- engine supply pins written as 5.4 um pieces of the M6 straps
  (``flow/abstract.tcl``);
- ``VDDPLL`` and the PLL's ``VSS`` each on a bump of their own over the
  halo's side band next to the pin, joined by the pin's M5 over ten M6
  straps of 0.544 um in the halo's south band and a column of 0.544 um M7
  straps up to the pad (about 1.4 ohm).

5. Figures
==========

Layout T20 carries the grid of T19, and the whole sign-off run S11 on it
measured the drop with the bump feed points. The scratch estimates of
section 3 are given beside it.

.. table:: Static drop, before and after

   ========  ===========  ============================  ===========  =========
   Supply    S9 on T15    T19 grid, scratch estimate    S11 on T20   Limit
   ========  ===========  ============================  ===========  =========
   VDD       7.23%        2.3% (15.8 mV)                1.93%        2%
   VSS       7.44%        not estimated                 1.84%        2%
   VDDPLL    7.01%        1.1% (8.0 mV, T18)            1.14%        2%
   ========  ===========  ============================  ===========  =========

The sign-off analysis reads 13.5 mV worst on VDD and 12.9 mV on VSS,
against 14 mV. The scratch estimate on VDD had been made on the T15
placement, whose current map differs from T20's.

Three attempts were made on VDD: the feed-point and pin model (E1 to E4),
a heavier core grid (G1, G2, T16, which cost 22 ps of routed slack), and
the FIFO row straps (T17 to T19). With the last, every rail passes, but
by only 0.5 mV on VDD. The largest drop stays around the FIFO pairs that
stand farthest from a bump of their rail, so bumps placed for the FIFO
pairs are the next step if the grid or the macros' power change.

6. Timing of T19
================

The routed top T19 misses setup by 12.3 ps on 71 endpoints, all in the
commit unit (``walk_hit_offset`` to ``last_copy``, ``last_cut``,
``stage_offset``). The launch registers sit on clock branches one buffer
level deeper than the capture registers (500 ps against 436 ps at the
slow corner). The route stage's repair left -17.3 ps and the ECO stage
(``flow/eco.tcl``) -12.3 ps. Two scratch useful-skew trials on the routed
database did worse and were not kept: a delay buffer ahead of the 22
capture leaves (-16.0 ps), and the launch-only leaf buffers sized up
before the ECO's repair (-14.6 ps from the routed database). T15 met
with the same RTL and tree settings, so the miss follows the tree that
this placement gave.
