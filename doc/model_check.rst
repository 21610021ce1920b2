===========================
Commit protocol model check
===========================

1. Models
=========

The commit protocol orders segments across four engines and replays a
refused segment from the engine buffer, so it was model-checked in Murphi
before the commit RTL was written. Two models cover it. The message model
follows every message between the dispatch, the engines, the commit unit and
the emit unit, at the smallest size at which requests collide. The cycle
model follows the commit pipeline clock by clock, with its tables, the list
input registers, the ``cmt_`` flops and the engine's input flop. Both are
checked with rumur (``make model``), and both are outside CI.

Every model run must end with ``No error found`` and every cover hit. A
cover that is never hit, a time-out, a crash or a missing tool fails the
run. Idle fields (a free slot, an empty list buffer, a popped table entry,
an empty ring beat) are undefined, so that states differing only in dead
data are stored once.

2. Message model
================

2.1 Agents and messages
-----------------------

The model holds two engines of two slots, the dispatch with its least-work
choice, an emission ring counted in beats, the segment table, one list
buffer for each engine, and a cut FIFO that holds the cuts of one segment.
Segments are one or two beats long, so a younger slot can be filled while
the older awaits its decision. Each message is checked against the state of
its receiver, and a message that the receiver does not expect is an error.
The messages are listed below.

=========================  ====================  ==================================================
Message                    Direction             Unexpected, and therefore an error, when
=========================  ====================  ==================================================
dispatch (first beat)      dispatch to engine    the engine has no free slot
dispatch (last beat)       dispatch to engine    no slot of that engine is being filled for it
list (end entry)           engine to commit      the engine's list buffer is busy
accept                     commit to engine      the engine has no list outstanding, or its older
                                                 slot holds another segment
refuse (``cmt_rerun``)     commit to engine      as for accept
re-run list                engine to commit      as for list, and a first list after a refusal
free (``cmt_free``)        commit to engine      the engine already holds its list credit
release (``seg_release``)  engine to dispatch    the dispatch counts no slot held on that engine
=========================  ====================  ==================================================

The dispatch starts a segment on the engine with a free slot and the least
work left to hash (beats written and not yet hashed, over both slots), ties
going to the first engine at or after a rotation pointer that moves past
every chosen engine. It writes each beat to the engine and the ring in the
same step and stops while the ring is full or the table is full. An engine
hashes its older slot first, and its younger only once the older is hashed
to its end. It lists only its oldest undecided segment, and only while it
holds the list credit. A refusal pre-empts the younger slot, whose hashing
starts again. The commit unit decides the table head once its list is
complete. It may refuse only a first list of a segment that continues an
object, and it returns the credit after the walk of the list ends. The emit
unit sends a ring beat once the end entry of its segment is in the cut FIFO.

2.2 Sizes
---------

The sizes of the message model are given below.

=======================  =======  =====================================================
Item                     Value    Reason
=======================  =======  =====================================================
engines                  2        two engines make the least-work choice and its ties
slots per engine         2        as in the design
ring                     3 beats  a two-beat segment fits behind a one-beat older one
segment length           1, 2     a younger slot can wait on the ring mid-segment
segment table            4        engines times slots
cut FIFO                 1 seg    the smallest that holds one segment's cuts
segment ids              0..3     counted modulo 4
=======================  =======  =====================================================

Segment ids exist only in the model, where they check ownership and order.
The dispatch waits while its next id is still held by a slot, ring beat or
table entry. This wait is reached only when an engine leaves a ``cmt_``
message untaken for several segments, which the hardware excludes because
the message reaches the engine's input flop in one cycle.

2.3 Properties
--------------

The properties checked in every reachable state are listed below.

===================================================  =========  ======================================
Property                                             Kind       Covers
===================================================  =========  ======================================
one owner per segment                                invariant  slot ownership
slots held match the dispatch count                  invariant  slot ownership, ``seg_release``
undecided table head owned by its engine             invariant  ownership, table against slots
one list credit per engine                           invariant  ``cmt_free`` and the list buffer
cut entries of the ring head's segment               receiver   data
segments emitted in dispatch order                   receiver   order
no state without an enabled rule                     deadlock   deadlock
every segment in flight can leave                    liveness   deadlock of a part of the system
younger slot filled behind an undecided older one    cover      reachability witness
refusal while the younger slot waits on a full ring  cover      the refusal case of design review DR-3
===================================================  =========  ======================================

3. Cycle model
==============

3.1 Pipeline
------------

The cycle model has one rule, the clock, and takes a new set of inputs in
every cycle: a table push from the dispatch (engine and object start), one
list event of one engine (first entry, end entry, or end entry with
overflow), ``cut_ready``, and whether the current walk step meets a listed
cut. Every register is updated from the values of the previous cycle. The
model holds the list input registers, the list buffers (empty, filling,
complete), the segment table, the walk state, the decision register, the
``cmt_`` flops, the engine's input flops, ``seg_release`` with its register
stage to the dispatch, and the cut FIFO, counted in entries. It has only the
stalls that the design has: the dispatch stops while ``tab_full`` is
asserted, a walk step waits on a full cut FIFO after the decision, and a
turn waits until the cut FIFO has four free entries (section 5).

The walk states follow the RTL. The turn edge loads the walk. An overflowed
list then takes up to four decision steps, each pushing one cut, and is
accepted at the step that meets a listed cut or refused after the fourth. A
list that did not overflow is accepted at the turn and walks until it meets
a listed cut. The read-out pushes the engine's remaining cuts, and the end
entry, ``cmt_free`` and the table pop follow in one cycle.

3.2 Sizes
---------

The sizes of the cycle model are given below.

===================  =====  ======================================================
Item                 Value  Reason
===================  =====  ======================================================
engines              2      four ran past five minutes (section 4)
segment table        4      engines times slots
cut FIFO             5      four free entries at a turn, plus one held entry
decision steps       4      as in the design
round trip           7      cycles from the turn to the engine's input flop
segment ids          0..4   renumbered every cycle from the last ended segment
===================  =====  ======================================================

3.3 Properties
--------------

The properties of the cycle model are listed below.

==================================================  =========  ===========================================
Property                                            Kind       Covers
==================================================  =========  ===========================================
decision in the engine within seven cycles          invariant  the round trip
one list credit per engine                          invariant  ``cmt_free`` and the list buffer
list entry into a busy list buffer                  receiver   list buffer ownership
accept or re-run for a segment not listed           receiver   ownership of the decision
cut entry out of segment order                      receiver   order
cut FIFO overrun, table push while ``tab_full``     receiver   table and FIFO sizes
segment for an engine with no free slot             receiver   slot ownership with a late release
the walk returns to idle                            liveness   a stuck walk
decision reaches the engine at the seventh cycle    cover      the bound is reached, not only kept
table full, cut FIFO full while a walk waits,       cover      the stalls are reached
refusal
==================================================  =========  ===========================================

4. Limits of the models
=======================

The models leave out the following, each for the reason given.

- Byte data, hashes and the chunking rule. A list is one message, and the
  walk's outcome is a free choice at each step. The walk arithmetic is
  checked by the commit testbench against a reference of the chunking rule.
- The cycle model runs two engines and a table of four. With four engines
  and a table of eight the first exploration had not finished after five
  minutes. The commit unit runs one walk at a time, so more engines add
  only more of the same table entries.
- The message model lets a message wait any number of steps, which covers
  more orders than the hardware has. It does not model the register stages
  of the dispatch bus or of ``seg_release``, and its dispatch sees each
  engine's work without delay, which affects only the choice of engine.
- Resets are not modelled. The core reset clears every agent at once.
- The cycle model checks progress only as a return of the walk to idle.
  The message model checks deadlock in full.
- The cut FIFO of the cycle model is counted in entries, and its pop
  carries no data. Order is checked where entries are pushed.

5. Findings and decisions
=========================

The models found the faults below in earlier versions of the design or of
the model. F1 was found by the first version of the cycle model. F2 to F4
were reproduced by changing the finished models back (no space rule at the
turn, no pre-emption, ``cmt_free`` with the accept), which also shows each
check failing on a bad input. Each is kept as a testbench case (section 6).

===  =======================================================  ================================================
No.  Finding                                                  Decision
===  =======================================================  ================================================
F1   With one cycle to start the walk after the turn and a    The turn edge itself loads the walk, so the
     register for the decision, a list refused after four     first step runs in the cycle after the turn. A
     steps reached the engine's input flop in the eighth      decision then reaches the engine at the seventh
     cycle (cycle model, 14 cycles: two table pushes, one     cycle at the latest, and the cover shows the
     overflowed list, four steps without a listed cut).       seventh cycle is reached.
F2   A decision walk that meets a full cut FIFO must stall,   A turn waits until the cut FIFO has four free
     and then misses the seven cycles (cycle model with no    entries, so the four decision steps never
     space rule at the turn).                                 stall. A walk after the decision may stall.
F3   Without pre-emption, a refusal of the older segment      The refusal pre-empts the younger slot, whose
     while the younger waits on a full ring deadlocks         hashing starts again after the re-run (as the
     (message model, 12 steps, section 6).                    specification requires). The deadlock check
                                                              and the cover of this case stay in the model.
F4   Returning the list credit with the accept instead of     ``cmt_free`` is sent only after the walk and the
     after the walk lets the next list overwrite a buffer     read-out of the list end, and with
     still being walked (message model, 5 steps).             ``cmt_rerun`` after a refusal.
===  =======================================================  ================================================

Writing the models also needed the decisions below.

- The table entry of a refused segment stays at the head, marked refused.
  Its re-run list is exact, is accepted at its turn without a walk, and is
  read out from the last cut that the refused walk established.
- The segment table entry leaves at the end entry of its segment, after the
  accept. An engine can then release its slot while the table still holds
  the entry, so the dispatch can see a free slot while the table is full.
  The cycle model reaches that state, and ``tab_full`` stops the push.
- ``cmt_free`` and ``cmt_rerun`` can reach an engine in the same cycle, and
  ``cmt_free`` and ``cmt_accept`` can as well when the walk ends at once.
- A refused walk keeps the cuts it established. They are in the cut FIFO
  already, and the re-run starts after the last of them.

6. Testbench cases
==================

The counterexamples translate into the testbench cases below, at full size.

===  ==============================================================================
No.  Inputs and expected result
===  ==============================================================================
F1   A segment that continues an object, with an overflowed list whose walk
     meets no listed cut in four steps: strict hits every 600 bytes, loose hits
     that are not strict every 150 bytes (more than 64 hits), and a carried
     chunk that puts the true sequence one strict hit away from the engine's
     own. The decision must reach the engine's input flop at the seventh cycle
     after the turn, the segment must be refused and re-run, and its cuts must
     match the reference.
F2   Hold ``cut_ready`` low until the cut FIFO holds 29 or more entries (two
     segments with strict hits every 1,100 bytes give 14 cuts each), then
     complete an overflowed list of the next segment. Its turn must wait until
     four entries are free, its decision must still arrive within seven cycles
     of the turn, and the cut order must hold after ``cut_ready`` returns.
F3   Objects that continue across segments, ``out_ready`` and ``dsc_ready``
     held low until the emission ring is full while one engine hashes its
     younger slot, and the older segment of that engine refused (content as
     in F1). The older segment must be re-run and accepted, the younger hashed
     again, and every beat must leave in order under a watchdog.
F4   One engine with both slots filled, the older list accepted with 16 cuts
     to read out while ``cut_ready`` is low, and the younger list ready at
     once. ``cmt_free`` must follow the older segment's end entry, and no
     entry of the younger list may reach the commit unit before it.
===  ==============================================================================

7. Running
==========

``make model`` builds each model with rumur, compiles it with
``-O2 -mcx16`` and runs it with a limit of five minutes. The log of each run
is kept in ``build/model``. The figures below were measured with four
threads.

=============  ==========  ==============  ========
Model          States      Rules fired     Run time
=============  ==========  ==============  ========
commit_msg     4,618,784   18,733,568      139 s
commit_pipe    702,750     8,978,472       134 s
=============  ==========  ==============  ========
