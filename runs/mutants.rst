..
   ----------------------------------------------------------------------
   mutants.rst   Surviving mutants of the sign-off check
   ----------------------------------------------------------------------

==============================
Surviving mutants of the bench
==============================

1. Figures
==========

The sign-off command draws 30 mutants over every module of the top and 20
more in its control logic. The runs below are ``--only bench,mutants`` on
the top with the bench of each commit.

.. table:: Mutant runs of the top

   ==================================  ==========  ==========  =====================
   Bench                               All         Control     Survivors
   ==================================  ==========  ==========  =====================
   before the refusal run's phases     27 of 30    15 of 20    (run S5)
   accepted overflow, walked hit       29 of 30    16 of 20    5, 90, 93, 96, 109
   listed-hit sweep (commit 8eba730)   29 of 30    17 of 20    5, 93, 96, 109
   ==================================  ==========  ==========  =====================

The bars are 26 of 30 and 14 of 20.

2. Control mutants 90 and 109
=============================

The sign-off mutants change one element of an array, where earlier copies
made by hand had changed every entry. Number 90 sets the load enable of
``hit_cut`` in entry 32 of engine 1's commit list to 1, and number 109
loads entry 3 of the egress hold queue on every descriptor pop.

Mutant 90 hides the engine's cut at its 33rd listed hit. A list that did
not overflow is walked past it with no change at the ports, so it shows
only when an overflowed list meets the engine at that hit: the list is
then refused and re-run, and the output is the same but later. The
refusal run now ends with a listed-hit sweep, a 33-segment object whose
overflowed lists meet the engine after 0, 7, 8, 31, 32, 55, 56 and 62
listed hits, each in four segments in a row so that every engine gets
each. It must leave within 200 core cycles of the same object without the
overflow. The design takes 13,295 cycles both ways, and 14,086 under
mutant 90. Meetings at other list indices are not timed, so a mutant of
the same kind at another entry can survive.

Mutant 109 is equivalent at the ports. Entry 3 is read only while the
queue holds four descriptors, no pop happens then, and the one pop that
fills it loads the same word in both designs. A scratch check of the
queue's equations over every reachable pair of states, not part of the
repository, found no difference, and found one when entry 2 was mutated
instead.

3. Other survivors
==================

Each remaining survivor of the top's draw is equivalent at the ports, for
the reason given below. None was proved by a tool.

.. table:: Survivors argued equivalent

   =====  ===========================================  ==================================================
   Draw   Mutation                                     Reason
   =====  ===========================================  ==================================================
   5      ``eng_buffer``, reset value of ``ram_ce_q``  a slot's rows are written before they are read
          bit 3 inverted                               after reset, and read data is taken only behind
                                                       ``issue_valid``, which the reset clears
   93     ``chk_commit_step``, ``last_hit ==           ``known`` is read only for an overflowed list,
          seg_last`` stuck at 0                        whose last listed hit lies before the segment's
                                                       last byte
   96     ``eng_list``, ``select != 0`` stuck at 1     an extra entry with every flag 0 is sent in the
                                                       cycle of the pop, and the commit list stores
                                                       neither a hit nor a cut for it
   109    ``chk_egress``, hold entry 3 loaded on       section 2
          every pop
   =====  ===========================================  ==================================================

4. Not checked
==============

Mutants 22, 26 and 27 now end at the run's processor time limit instead of
the bench's watchdog in the framing run. The sign-off command counts that
as caught, but the margin depends on the machine's load. The engine's own
mutant draw was not repeated with the new bench.
