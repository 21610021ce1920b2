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
input registers, the cut FIFO and its input stage, the ``cmt_`` flops and
the engine's input flop. Both are checked by the Murphi model checker
(``make model``), and both are outside CI. They were run again after the
commit unit was rebuilt, and the changes that this needed are given in
section 3.2.

Every model run must end with ``No error found`` and every cover hit. A
cover that is never hit, a time-out, a crash or a missing tool fails the
run. Idle fields (a free slot, an empty list buffer, a popped table entry,
an empty ring beat) are undefined, so that states differing only in dead
data are stored once. Segment ids are renumbered from the oldest segment
in flight whenever a segment leaves, for the same reason.

2. Message model
================

2.1 Agents and messages
-----------------------

The model holds two engines of two slots, the dispatch with its least-work
choice, an emission ring counted in beats, the segment table, one list
buffer for each engine, and a cut FIFO that holds the end entries of two
segments and marks whether the head segment's walk has pushed a cut.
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
object, and it returns the credit after the walk of the list ends. A walk,
accepted or refused, may push true cuts of its segment ahead of the end
entry. The emit unit sends every beat of a segment once the end entry is in
the cut FIFO, and every beat but the last as soon as the walk has pushed a
cut. This is the emission unit's rule that a beat leaves once a later cut
of its segment is known, so the first beat of a refused segment can leave
the ring before the re-run.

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
cut FIFO                 2 segs   an ended segment can wait behind one being sent
segment ids              0..3     counted modulo 4 from the oldest in flight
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
overflow), ``cut_ready``, and the result of the current walk step. Every
register is updated from the values of the previous cycle. The model holds
the list input registers, the list buffers (empty, filling, complete), the
segment table, the walk state, the decision register, the ``cmt_`` flops,
the engine's input flops with its list credit, ``seg_release`` with its
register stage to the dispatch, and the cut FIFO with its input stage,
counted in entries. It has only the stalls that the design has: the
dispatch stops while ``tab_full`` is asserted, a walk step waits on a full
cut FIFO after the decision, and a turn waits until the cut FIFO has four
free entries (section 5).

The walk states follow ``chk_commit``. The turn edge loads the walk. An
overflowed list then takes up to four decision steps. A step that finds a
true cut pushes it, and the list is accepted at the step whose cut is a
listed cut and refused after the fourth. A step that finds no true cut in
the rest of the segment accepts the list and ends the walk, and a step that
needs hits past the end of the overflowed list refuses it at once. A list
that did not overflow is accepted at the turn and walks until it meets a
listed cut or finds no further cut. The read-out pushes the engine's
remaining cuts, and the end entry, ``cmt_free`` and the table pop follow in
one cycle. The step results are listed below.

==========  ============================================  ====================================
Result      Meaning                                       Walk states that can give it
==========  ============================================  ====================================
LISTED      a true cut is found and it is a listed cut    decision step, walk, read-out
UNLISTED    a true cut is found that is not listed        decision step, walk
NO_CUT      no true cut in the rest of the segment        decision step, walk, read-out (end)
UNKNOWN     the cut depends on hits the list left out     decision step
==========  ============================================  ====================================

3.2 Agreement with the RTL
--------------------------

The commit unit was rebuilt for area and timing after the models were
first run, with one walker behind a 4:1 select and list buffers of 64 hits
and 17 cuts (Kepel-CHK specification, section 4.4). The cycle model was
compared with ``chk_commit``, ``chk_commit_list``, ``chk_commit_step`` and
``chk_commit_fifo``, and with the engine, dispatch and emission logic on
their ports, register by register. The table below gives each point that
was checked, and whether the model had to change.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Point
     - RTL
     - Model
   * - list path
     - engine output flop, commit input flop, list buffer count and done flag
     - unchanged, three registers
   * - turn
     - idle walk, table not empty, head list done, four free cut entries
       counting the input stage
     - space now counts the input stage
   * - walk copy
     - select and walk copy registered every cycle, so the turn edge loads
       the walk and the first step runs in the next cycle
     - unchanged
   * - decision steps
     - a step with no true cut accepts and ends the walk, a step that needs
       left-out hits refuses at once, the fourth unlisted cut refuses
     - the first two outcomes were added
   * - walk after the decision
     - ends at once when no true cut is left, without a push
     - added
   * - cut FIFO
     - cuts pass one register stage before the FIFO, and a cut can leave
       two cycles after its push at the earliest
     - input stage added, the FIFO pops only entries past the stage
   * - decision and credit flops
     - ``cmt_accept`` one cycle after the decision, ``cmt_rerun`` and
       ``cmt_free`` together from the refusal cycle, ``cmt_free`` from the
       end entry cycle, list buffer cleared in the same cycle
     - unchanged
   * - engine credit
     - ``cmt_*`` input flops, one credit after reset, no entry sent without
       it or while a decision is awaited
     - unchanged
   * - slot release
     - engine flop, one top register stage, dispatch slot count
     - unchanged, three cycles
   * - table push
     - at most every other cycle, stopped by ``tab_full`` one cycle old
     - a push in any cycle with a free entry, which includes every RTL order
   * - emission side
     - two-entry cut window with a registered ``cut_ready``, ring reads
       from registered state, pair read registers, arrival and skid stages
     - ``cut_ready`` is a free input in every cycle

The message model was compared in the same way. Its dispatch, engine and
commit rules still match the RTL, and its list credit is returned after
the walk as ``cmt_free`` is. The emission unit releases a beat once a later
cut of the segment is known, which the model did not allow before the end
entry, so the rule of section 2.1 was added.

The ring pair read registers lie between the ring macros and the egress.
The ring space is returned when a read is issued, and the room flag only
delays the next read while the output register, the skid entries and the
two read stages hold four beats. They therefore change when the emission
unit takes cuts, and not which cuts it takes or in what order. The message
model lets the emit unit wait any number of steps, and the cycle model
draws ``cut_ready`` freely, so both cover them without a change.

3.3 Sizes
---------

The sizes of the cycle model are given below.

===================  =====  ======================================================
Item                 Value  Reason
===================  =====  ======================================================
engines              2      four ran past five minutes (section 4)
segment table        4      engines times slots
cut FIFO             5      four free entries at a turn, plus one, stage counted
decision steps       4      as in the design
round trip           7      cycles from the turn to the engine's input flop
segment ids          0..4   renumbered every cycle from the last ended segment
===================  =====  ======================================================

3.4 Properties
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
cut push with no space, cut FIFO overrun            receiver   FIFO size with its input stage
cut FIFO full during a decision walk                receiver   the turn's space rule (finding F2)
table push while ``tab_full``                       receiver   table size
segment for an engine with no free slot             receiver   slot ownership with a late release
the walk returns to idle                            liveness   a stuck walk
decision reaches the engine at the seventh cycle    cover      the bound is reached, not only kept
table full                                          cover      the stall is reached
cut FIFO full while a walk waits                    cover      the stall is reached
refusal                                             cover      a refusal is reached
decision step refuses before the fourth step        cover      a refusal on left-out hits
decision walk accepted with no further cut          cover      an accept that ends the walk at once
==================================================  =========  ===========================================

4. Limits of the models
=======================

The models leave out the following, each for the reason given.

- Byte data, hashes and the chunking rule. A list is one message, and the
  walk's outcome is a free choice at each step. The walk arithmetic is
  checked by the top-level testbench, whose scoreboard compares every cut
  mark with its own model of the chunking rule.
- The cycle model runs two engines and a table of four. With four engines
  and a table of eight the first exploration had not finished after five
  minutes. The commit unit runs one walk at a time, so more engines add
  only more of the same table entries.
- The message model lets a message wait any number of steps, which covers
  more orders than the hardware has. It does not model the register stages
  of the dispatch bus or of ``seg_release``, and its dispatch sees each
  engine's work without delay, which affects only the choice of engine.
  Its cut FIFO holds the end entries of two segments, against 32 entries
  in the design, so at most two ended segments wait for the emit unit.
  The first cut that a walk pushes stands for all of them, because only
  the first releases beats.
- The cycle model's dispatch may push into the table in any cycle with a
  free entry, and its engines may start a list in any cycle after their
  segment was pushed. The design pushes at most every other cycle and
  sends the first list entry 14 cycles after the first beat at the
  earliest. Both cover every order that the design has, and more.
- The read path of the emission unit is not modelled. The cycle model
  draws ``cut_ready`` freely in every cycle, and the message model lets the
  emit unit wait. The two-entry cut window, the room flag and the ring
  pair read registers are therefore covered but not checked themselves.
  The testbench's ``backpressure`` and ``refusal`` runs and the emission
  unit's own assertions check them.
- Resets are not modelled. The core reset clears every agent at once. The
  testbench's ``resets`` run applies each reset in mid-traffic.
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
check failing on a bad input. Each is now a phase of a testbench run
(section 6).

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
- Because of those cuts, every beat of a refused segment but its last can
  leave the ring before the re-run. The pre-emption is still needed,
  because the last beat always waits for the end entry.

The run on the rebuilt commit unit found no counterexample. Two of the
checks that it changed were seen to fail on a bad input. With the turn's
space rule made to ignore the cut FIFO's input stage, the cycle model
reports a cut FIFO full during a decision walk after 14 cycles: a turn with
one entry in the FIFO and one in the stage, then four steps with unlisted
cuts. With the younger slot hashed to its end before a re-run, the message
model still deadlocks after 12 steps with the early beat release in
place. The refused segment there is one beat long, so its beat must wait
for the end entry whatever cuts the walk placed.

6. Testbench cases
==================

Each counterexample is a phase of one of the twelve testbench runs, at full
size and with the default masks, reached only through the block's ports. The
scoreboard checks every phase in full (data, cut marks, ``out_last``,
descriptors and their order). What the ports cannot show, such as the cycle
of a decision, is checked by the RTL's own assertions, which are compiled
into every run. The phases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 12 46 36

   * - No.
     - Run
     - Stimulus
     - Checked
   * - F1
     - ``refusal``
     - Two 40,000-byte objects with strict hits every 600 bytes and loose
       hits that are not strict every 150 bytes (109 hits a segment, so the
       list overflows). The pattern is shifted until the engine's own cuts
       in the second segment share none with the true sequence, one strict
       hit away from it.
     - The segment is refused and re-run, and the cuts are the true ones.
       The assertion on the decision bound holds. The decision was seen to
       reach the engine's input flop at the seventh cycle.
   * - F2
     - ``backpressure``
     - ``out_ready`` low. An object without hits fills the egress, then a
       52,152-byte object with strict hits every 1,100 bytes in its second
       and third segments (31 cut FIFO entries) and the F1 pattern in its
       fourth. ``out_ready`` returns 3,000 cycles after the input ends.
     - The overflowed list's turn waits for four free entries, no decision
       walk meets a full cut FIFO (assertion), the decision comes within
       seven cycles, and the cuts and their order hold after the release.
   * - F3
     - ``deadlock``
     - Six objects of 16 KiB plus 4,000 to 8,000 bytes with loose hits every
       60 bytes, so every continuing segment overflows and is refused.
       ``out_ready`` and ``dsc_ready`` are held low until the ingress has
       stalled for 500 cycles, then for 2,000 more. Ten more such objects of
       20 to 48 KiB follow, so that re-runs keep the ring full of undecided
       segments.
     - Every beat leaves in order, and the run drains within 60 us under
       the watchdog.
   * - F4
     - ``backpressure``
     - ``out_ready`` low. An object without hits, two 16 KiB objects of
       exactly sixteen 1 KiB chunks, then six 2 KiB objects that fill the
       younger slots. Released after 3,000 cycles.
     - No list entry enters a complete list buffer (assertion), so
       ``cmt_free`` follows the older segment's end entry, and every cut and
       descriptor is correct.

Each phase was seen to fail on a copy of the RTL with the fault of its
finding put back, as listed below.

===  ================================================================  ===================================================
No.  Fault                                                             Result
===  ================================================================  ===================================================
F1   overflowed list accepted after the fourth step                    wrong cut marks on an F1 object
F1   a fifth walk step, decision at the eighth cycle                   assertion on the decision bound, in both simulators
F2   turn without four free cut FIFO entries                           assertion, and wrong cuts with it ignored
F3   refusal waits until the younger slot is written (no pre-emption)  not drained after 60 us
F4   ``cmt_free`` sent with ``cmt_accept``                             assertion, and an object lost with it ignored
===  ================================================================  ===================================================

Without its last ten objects the F3 phase did not catch the missing
pre-emption. While ``out_ready`` is low, committed beats wait in the ring
ahead of the refused segment and make room for the younger slot when they
drain, and only a ring full of undecided segments behind the refused one
deadlocks.

7. Running
==========

``make model`` builds each model with the Murphi model checker, compiles it
with ``-O2 -mcx16`` and runs it on one thread with a limit of five minutes.
The log of each run is kept in ``build/model``, or in the folder given as
``MODEL_BUILD``. The figures below come from the run on the rebuilt commit
unit.

=============  ==========  ==============  ========
Model          States      Rules fired     Run time
=============  ==========  ==============  ========
commit_msg     1,947,232   8,476,304       142 s
commit_pipe    726,848     6,074,009       225 s
=============  ==========  ==============  ========

The models as they stood before this run are compared below, also on one
thread. The message model then ran past the limit. Its ids are now
renumbered from the oldest segment in flight, which stores each state once
for all four offsets and left every check in place, and this made room for
the early beat release and a cut FIFO of two segments. The cycle model's
input stage and step results added states. Its rules that change nothing
(a walk result that the walk state cannot give, ``cut_ready`` on an empty
FIFO) were left out, and states are kept unpacked, so it stays inside the
limit without a smaller size. A second run of the revised cycle model on
the same machine took 208 s.

=============  ============================  ============================
Model          Before, one thread            This run
=============  ============================  ============================
commit_msg     4,618,784 states in 313 s     1,947,232 states in 142 s
commit_pipe    702,750 states in 261 s       726,848 states in 225 s
=============  ============================  ============================
