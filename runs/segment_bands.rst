..
   ----------------------------------------------------------------------
   segment_bands.rst   Segment bus stages placed under the engines
   ----------------------------------------------------------------------

===================================================
Runs T4 to T6: segment bus stages under the engines
===================================================

1. Result
=========

On the same netlist, the top went from -170.2 ps and -27.3 ns (run T4) to
-27.5 ps and -0.43 ns (run T5). Spreading the pins over the full south
edge and placing each FIFO pair under its bytes then gave -21.6 ps and
-0.18 ns with 25 failing endpoints (run T6), all inside the commit unit.
The engine meets timing in the same build (run E2).

2. Cause
========

The worst paths ran from the dispatch to the second segment-bus stage of
engine 3 (-63 ps) and along the top's scan pass-through into u_engine3
(-170 ps). The placer had pulled the second stage and the return stage of
each engine toward the dispatch, so the last hop to the engine's port
edge crossed about 300 um.

3. Fix
======

Each engine's second segment stage and its return stage (600 registers)
are held in a 13 um band under the engine's port edge, so that the plan's
two register stages split the distance from the dispatch.

4. Checks on run T6
===================

The floorplan check passes at the engine (10 of 10) and passes 10 of 11
at the top, where scan chains fail: 13 core chains of 1,532 to 1,533
flops and 2 fabric chains of 1,528 against the limit of 1,500. The early
sign-off on both placed layouts ends SIGNOFF PARTIAL with lock, placement,
constraints, exceptions and the SDC passing. A scratch global route of
each placed layout ended with 3 (engine) and 2 (top) tracks of overflow;
it is not part of the flow yet.
