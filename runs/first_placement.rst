..
   ----------------------------------------------------------------------
   first_placement.rst   First placement of both levels
   ----------------------------------------------------------------------

=========================================
Runs E1, T1 and T2: first placement
=========================================

1. Result
=========

The engine placed at 65.5% utilization and met 709.2 ps after repair
(run E1). The top placed at 217,000 cells and missed by 229 ps (run T1),
with 857 failing endpoints, and the asynchronous group missed its 709 ps
bound by 73 to 80 ps.

2. Cause
========

The top's size came from the first commit unit, which held 21,471 flops
in its list buffers and forward tables, so synthesis gave 148,000 to
151,000 cells for the top alone. Its walk paths set the worst slack.

The asynchronous misses ran from the reference reset synchronizer to the
core data-path reset synchronizer, which were placed 340 um apart, at
(287, 366) and (403, 142), each pulled toward its own domain's loads.

3. Fix
======

The commit unit was rebuilt (record commit_rebuild.rst). The registers of
the clock and reset unit were held in a 60 x 30 um region under the PLL
halo, so that the synchronizers stay together beside the clock root. The
gap between the FIFO row and the ring row was cut from 23.8 to 10.9 um
after the floorplan check failed on it as a plain channel over 12 um.
Run T2 (gap only) gave -191.4 ps; the region took effect in run T3.

4. Figures
==========

The table below compares the first top run with the run after the fixes.

=====================  ===========  ===========
Figure                 T1           T3
=====================  ===========  ===========
Synthesized cells      150,000      83,000
Placed cells           217,184      127,182
Core WNS               -228.6 ps    -53.8 ps
Core TNS               -109.8 ns    -5.1 ns
Asynchronous WNS       -72.7 ps     0
=====================  ===========  ===========
