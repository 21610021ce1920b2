..
   ----------------------------------------------------------------------
   commit_rebuild.rst   Commit unit rebuilt for area and timing
   ----------------------------------------------------------------------

=================================
Run T3: commit unit rebuilt
=================================

1. Result
=========

Synthesis of the commit unit alone at the slow corner went from 97,166
cells, 22,317 registers and -199.8 ps to 32,179 cells, 7,501 registers and
+8.8 ps at 709.2 ps.

2. Cause
========

Each engine's list buffer kept a forward table per entry so that a walk
step could jump to the next candidate hit. The tables and the entry flags
were most of the registers, and the select of four buffers sat inside
the walk loop.

3. Fix
======

One walker is fed by a 4:1 select of the list buffers, which now hold 64
hit entries and 17 cut offsets each. The walk loop keeps only the last
cut, in nine copies, and compares each hit's offset against it with fixed
offsets of 1,024, 4,096 and 16,384, so no adder is left in the loop. The
new unit ran in lockstep with the old one over 40 runs with 210
refusals, with no output differing in any cycle, and every testbench run
passes.

4. Left open
============

The top still misses by 21.6 ps at placement (run T6), on paths inside
the commit unit from the select and last-cut copies to the walk state.
Synthesis of the top reports the same paths 42 ps short, so the fix is in
the RTL.
