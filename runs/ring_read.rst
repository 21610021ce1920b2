..
   ----------------------------------------------------------------------
   ring_read.rst   Ring reads decided from registered state
   ----------------------------------------------------------------------

================================================
Runs T7 and T8: ring reads from registered state
================================================

1. Result
=========

After the commit unit's walk loop was shortened and the top was given 18
scan chains, the top placed at -66.9 ps with 206 failing endpoints (run T7).
With the emission unit's change the top meets the core clock at placement
(run T8), and every top chain holds at most 1,477 flops.

2. Cause
========

The worst path of run T7 started at the egress's registered descriptor
ready, ran through the emission unit's read decision and about twenty
buffers across the die, and ended at an address pin of the farthest ring
macro::

   u_egress.edc_ready_q/CLK  ->  u_emit...u_macro/addr_in[1]
   data arrival 701.12 ps, required 634.20 ps, slack -66.92 ps

The read decision subtracted the current cycle's transfer, which depends on
the egress readies, before it drove the macro inputs.

3. Fix
======

The read decision now uses a registered room flag, set from the next
cycle's fill of the output register, the skid registers and the read in
flight. A second skid register keeps one beat a cycle with every ready
high, and the read data is loaded through a flat select. Two assertions
hold the room flag to the fill level and the skid entries to their limit;
each was seen to fire on a broken copy. All twelve testbench runs pass
and the workload figure is unchanged.

4. Figures
==========

The table below compares the two placements of the top.

=================================  ============  ============
Figure                             T7            T8
=================================  ============  ============
Core WNS                           -66.9 ps      0.0 ps
Failing core endpoints             206           0
Worst slack into ring macro pins   -66.9 ps      +30.3 ps
Synthesized cells                  86,502        89,048
Placed cells                       131,264       136,579
SLVT share                         20.2%         20.7%
=================================  ============  ============

The T8 margins into the ring macros were read in a run at four threads;
the figures of the table row T8 come from the flow at its fixed eight
threads. Clock trees, routing and hold are not done.
