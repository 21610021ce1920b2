=======================
Kepel-CHK design review
=======================

1. Findings
===========

The plan was reviewed before any design work (DR rows) and again after its
fixes (R rows), by reviewers who had no part in it. Each row below gives a
failing case that the reviewers worked through, its severity, the fix now in
the Kepel-CHK specification or the reason for none, and the test or run that
covers it. Testbench runs are named by their plusargs (``+test=NAME``), flow
runs by their stage. Section 3 gives which of them pass.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - A 40 KiB object splits as 16, 16 and 8 KiB. A segment length carried
       in a header ahead of the data forces the dispatch to wait for
       ``in_last`` beyond the 64-beat ingress FIFO (the stream hangs) or to
       guess 16 KiB (the engine waits for beats that never come).
     - high
     - No length ahead of the data. First-beat, last-beat and byte-count
       flags travel beside the data, and the list's end entry carries the
       length (Kepel-CHK specification, section 4.2).
     - ``+test=framing`` (objects of 40 KiB, 30,000 B, 16,484 B and
       20,000 B back to back), ``+test=vectors``, model tests
   * - DR-2
     - The PLL loses lock at beat 2,000 of a 200 KiB object. The fabric
       resumes with beat 2,001, which the dispatch takes as an object start,
       so the consumer sees a second offset 0 for one object and descriptors
       of data it never receives.
     - high
     - The ingress drops the rest of an interrupted object, the output
       object is closed by an abort descriptor, descriptors are held until
       their data is delivered, and a sticky bit and counter record drops
       (Kepel-CHK specification, section 6.2).
     - ``+test=resets`` (core reset alone at beat 600 of a 64 KiB object,
       lock lost for 2 us, register reset alone, all three together,
       resets swept over each crossing)
   * - DR-3
     - With 44 KiB objects at 8 positions the ring fills while an engine
       hashes its younger slot. Its older segment is refused, but the hash
       pipeline is held by the younger segment, which waits for ring space
       that only the older commit frees.
     - high
     - The commit unit holds only each engine's oldest undecided list, the
       engine keeps the younger list, and a refusal pre-empts the younger
       slot (Kepel-CHK specification, section 3.4).
     - Murphi message model with a ring counted in beats (deadlock check and
       a witness of a filled younger slot), ``+test=deadlock`` (case F3 of
       the model check), ``+test=backpressure`` (``dsc_ready`` low for 2,000
       cycles), and the same runs at 8 positions (``make sim-positions8``)
   * - DR-4
     - With a register stage at the top on both the list and decision paths,
       the last list entry takes two cycles to arrive and the decision two to
       return, so four walk steps give nine cycles, not seven.
     - high
     - ``lst_`` and ``cmt_`` run flop to flop between engine and commit unit,
       with pins at the end of each port edge nearest the centre column, and
       the seven cycles count from the turn (Kepel-CHK specification, section 3.5).
     - assertion in the commit unit on every decision in every run, reached
       at its bound by ``+test=refusal`` (case F1), flat timing of the
       ``lst_`` and ``cmt_`` paths at the slow corner after routing
       (+148.7 ps setup on E7 and T23)
   * - DR-5
     - In objects of 300-byte records with one loose hit each, a 32-hit list
       covers 9,600 bytes, 94% of segments are refused and serial re-runs
       bring throughput to 29 bytes per cycle (17 for a fill byte whose
       constant hash is a hit).
     - medium
     - A list that did not overflow is accepted at its turn and the walk
       finishes after the decision, the list holds 64 hits, and the gear
       table keeps every constant fill off the default masks
       (Kepel-CHK specification, sections 2.2 and 3.2).
     - ``+test=periodic`` (45,311 bytes per 1,000 cycles), model tests on
       periodic content and constant fill
   * - DR-6
     - The ring needs about 1.1 macro accesses a cycle. With banks in address
       order, once the ring fills (a refusal, or ``out_ready`` low for 3,000
       cycles) the write pointer trails the read pointer in one bank and
       throughput falls from 45 to 32 bytes per cycle.
     - medium
     - Beats are interleaved across the four macro pairs, reads go first,
       and each pair has a one-beat write buffer (Kepel-CHK specification, section 5).
     - ``+test=refusal`` (forced refusals, then ``out_ready`` low for 3,000
       cycles, 45,348 bytes per 1,000 cycles after the event)
   * - DR-7
     - After masks of 16 and 12 bits are written, a register reset alone
       reads back the defaults while the core chunks with the old pair. Two
       separate mask writes let an object start with a mixed pair.
     - medium
     - The whole shadow is loaded again when the register or core domain
       leaves reset, ``in_ready`` stays low until then, and a pair takes
       effect only through the apply bit (Kepel-CHK specification, section 6.2).
     - ``+test=resets``, ``+test=registers``, four-state reset simulation
       (``make reset-sim``)
   * - DR-8
     - ``BYPASS`` and ``DIV`` come from scanned flops, so a flush pattern
       turns the bypass off in half the shift cycles and the core chains see
       the fast PLL clock.
     - medium
     - The ``BYPASS`` pin is the register OR ``test_mode``, the applied
       divider is out of the chains and holds in test mode, and the shift
       SDC sets ``test_mode`` by case analysis (Kepel-CHK specification, section 7).
     - scan shift simulation through every chain (``make scan-sim``)
   * - DR-9
     - Each object is a segment that holds one of eight slots for about 25
       cycles, so 64-byte objects reach about 20 bytes per cycle.
     - medium
     - Masks and flags travel beside the data instead of in a header beat.
       No further fix, because the two-slot engine buffer is part of the
       required architecture. The target holds from 256-byte objects on and
       64-byte objects are a known limit.
     - ``+test=small_objects`` (15,996 bytes per 1,000 cycles, reported as
       the known limit)
   * - DR-10
     - With one source point per 40 um bump on stock strap density, the ring
       row draws 1.43 W/mm2 of macro power and a mesh model gives 3.3% drop
       against the top's 2%.
     - medium
     - Each 16 um pad is given as source points on every M7 strap under it,
       and M7 covers at least 20% per rail over the macro rows
       (Kepel-CHK specification, section 10.2).
     - power grid stage at the floorplan (grid connectivity, bump feed
       points), static IR analysis at the top with the bump points (passes
       in run S11 on T20, runs/ir_drop.rst)
   * - DR-11
     - Objects of 16,448 bytes alternate a 16 KiB segment and a one-beat
       tail, so round robin sends every full segment to engines 0 and 2 and
       throughput is 32 bytes per cycle (every size from 16,385 to 18,431
       bytes fails).
     - medium
     - Each segment goes to an engine with a free slot and the fewest bytes
       left to hash, ties broken by rotation (Kepel-CHK specification, section 4.2).
     - ``+test=fixed_16448`` (41,783), ``+test=fixed_18000`` (40,816),
       Murphi message model
   * - R-1
     - Two objects of 100 and 50 bytes leave the egress with cut marks only.
       The consumer cannot tell an object's end from a chunk's end, nor the
       byte count of the last beat.
     - high
     - Port ``out_last`` on an object's last beat, whose highest marked byte
       is the object's end. The egress FIFO word keeps at most a mid cut and
       the end (Kepel-CHK interface specification, section 4.4).
     - ``+test=vectors``, ``+test=framing``, model test of the output stream
   * - R-2
     - A list that did not overflow is accepted at its turn while its walk
       runs on for up to 17 cycles. The same engine's younger list arrives
       meanwhile and overwrites the buffer that the walk still reads, so the
       later true cuts come from the wrong segment.
     - high
     - One list credit per engine, returned by ``cmt_free`` only after the
       walk and the cut read-out of the list have ended (specification,
       section 3.4).
     - Murphi message and cycle models, assertion in the commit unit on a
       list entry into a complete list buffer, ``+test=backpressure``
       (case F4 of the model check), ``+test=fixed_16448``
   * - R-3
     - A chunk's descriptor is queued when its last beat enters the egress
       FIFO, then a core reset empties the FIFO. The consumer holds a
       descriptor with ``dsc_abort`` = 0 for bytes it never receives.
     - high
     - Each descriptor is held on the fabric side until its chunk's last
       beat is accepted at the egress. A reset discards held descriptors of
       undelivered data and closes the object with one abort descriptor
       (Kepel-CHK interface specification, section 8.3).
     - ``+test=resets`` (core reset while chunks wait behind ``out_ready``)
   * - R-4
     - Software writes ``DIV`` = 120 while objects flow. The PLL output
       changes frequency and loses lock while the core runs on it.
     - high
     - ``DIV`` and ``BYPASS`` reach the PLL only through a sequence that
       holds the core reset, applies the values, waits 64 reference cycles
       and releases on ``LOCK``. The same sequence runs after a register
       reset (Kepel-CHK specification, section 7).
     - ``+test=registers`` (new divider, bypass), ``+test=resets`` (divider
       change in mid-traffic, register reset alone)
   * - R-5
     - After a fabric reset in mid-object the bridge, reset too, starts a new
       object. Dropping up to the next ``in_last`` discards that good object
       as well, because the ingress cannot tell a new object from the rest
       of the old.
     - high
     - Port ``in_first``. After a reset that clears the ingress, beats are
       dropped until one with ``in_first``. A fabric reset alone sends no
       abort, a core reset alone closes the output object with an abort
       (Kepel-CHK interface specification, sections 4.2 and 8.2).
     - ``+test=resets`` (fabric reset in mid-object, a new object in the
       first cycle after it), ``+test=framing`` (a tail without ``in_first``
       after a fabric reset is dropped)

1.1 Review of the centre column and the clock trunk
---------------------------------------------------

The 52 um centre column and the core clock trunk (specification, sections 9,
10.1 and 11.3) changed the floorplan and the clock structure after the
layout had been routed. A reviewer who had no part in the change reviewed
it from the requirements and the specification alone. The faults found are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C-1
     - The specification said the column leaves 11 um beside the PLL. Only
       1 um of rows is open there, and 10 um is halo. "Plain channel" was
       not defined, so the 52 um column below the halo could be read as a
       plain channel too.
     - medium
     - The definition and the 1 um strip are stated. The column below the
       halo holds the register block, clock root and synchronizers.
     - floorplan check, every pair of macros (run T26: 15 plain channels,
       the widest 11.2 um), router with no violation on T26
   * - C-2
     - The early reset stage launches about 40 ps ahead of the registers
       that it drives, and the engine was closed for hold against a 0 ps
       outside minimum delay on ``rst_n``.
     - medium
     - Hold measured at the fast corner on T26: at least 107 ps at the
       engines' ``rst_n``, 72 ps at the stage's other loads, 143 ps of
       removal at the top's registers.
     - ``make flat-timing``, ``make budgets`` (hold column)
   * - C-3
     - A stage meant to be early breaks the 20 ps skew bound, and the repair
       of the routed tree could undo it.
     - medium
     - The stage is moved after the tree is built. On T26 it is clocked
       39 ps ahead of the synchronizer's first stage after routing.
     - runs/clock_trunk.rst, section 4
   * - C-4
     - The specification claimed that ``DIV`` and ``BYPASS`` meet their
       40 ps hold to ``REF`` because of the 10 ns period, which bears only
       on setup.
     - medium
     - Statement corrected; hold is measured at both corners.
     - ``make pll-timing`` (21.1 ps beyond 40 ps on T26)
   * - C-5
     - The core height did not follow from the stated rounding (620.35 /
       1.6 = 387.72 um, not 388.80 um).
     - low
     - The rounding steps (0.432 um across, 2.16 um up) are stated.
     - floorplan report of T26
   * - C-6
     - Section 8 listed ``scan_in[49:0]`` and ``scan_out[49:0]``, against
       51 chains.
     - low
     - Corrected to ``[50:0]``, as in the RTL.
     - none needed

1.2 Review of the lost-object count
-----------------------------------

Release 1.1 adds ``LOST_COUNT`` (interface specification, sections 5.2 and
8.3; Kepel-CHK specification, section 6.2). Before the RTL change was
written, a reviewer who had no part in it got the requirements, both
specifications with the change, and the 1.0 RTL of the port logic that the
count reads, and worked the cases of section 8.3 through them cycle by
cycle. The faults found are below (L rows). The bench runs named in the last
column hold the cases listed; section 3 gives which pass.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L-1
     - An object open at both ports leaves ``waiting`` at -1. A second core
       reset during the flush merged the objects accepted since the first
       (``fresh``) into ``waiting``, so one lost object cancelled the -1 and
       was not counted.
     - high
     - ``fresh`` is never merged. A second reset during the flush adds it to
       the losses at once, since none of those objects can have left.
     - ``+test=resets`` (second reset before the egress closes, object open
       at both ports, and a second reset while counting)
   * - L-2
     - Repeated core resets during one long flush grew ``waiting`` by up to
       the block's content each time, so the 16-bit count could wrap.
     - high
     - With L-1, ``waiting`` holds only the objects of the first reset and
       ``fresh`` those since the last release. The width argument is
       restated in section 6.2 and the counts are 12 bits.
     - ``+test=registers`` (saturation by 16 joined resets a round)
   * - L-3
     - The path reset is asserted asynchronously and chose between multi-bit
       sums, so a fall near a clock edge could split the bits of a count.
     - high
     - ``chk_lost`` sees the path reset through the top's two-flop
       synchronizer of it (``u_fab_path_sync``, see L-14), and registers
       that and its three events.
     - Sign-off crossings check; reset simulation
   * - L-4
     - ``in_ready`` falls combinationally at the asynchronous assertion. A
       fall within the bridge's 400 ps before an edge lets the bridge count
       a last beat as taken that the block does not take, so that object is
       neither dropped nor lost.
     - high
     - None in this release. ``in_ready`` is a 1.0 port path that the ECO
       keeps, and any such window moves only to another edge. Listed as a
       known limit (integration notes).
     - Not testable at zero delay
   * - L-5
     - An object closed at its 2^40-byte offset overflow leaves the egress
       open flag set, so the next start is missed and the next reset counts
       one object too many.
     - medium
     - Stated in section 8.3 as a known limit. The case needs 2^40 bytes.
     - Not tested
   * - L-6
     - An object open at both ports gets an abort descriptor and also moves
       ``DROP_COUNT``, against "exactly one of four outcomes".
     - medium
     - Section 8.3 restates the outcomes as an identity between the counts
       and the bridge's record, with this object named.
     - ``+test=resets`` (scoreboard checks ``DROP_COUNT`` exactly)
   * - L-7
     - Reads in the first three reference edges after a register reset
       return 0, and the bit is set from the fifth edge, not "two reference
       cycles after".
     - medium
     - Section 5.2 gives the edges.
     - ``+test=resets`` (read in the first cycle after each reset)
   * - L-8
     - The Gray crossing may take up to 709 ps, so a change up to a fabric
       cycle before the sampling edge can read old.
     - medium
     - Section 5.2 allows any value held within one fabric cycle before that
       edge.
     - ``+test=resets`` (reads checked against the allowed values)
   * - L-9
     - A fabric reset clears a nonzero count in one step, and a read can
       catch a mixed Gray code and set the bit.
     - medium
     - Section 5.2 says a read that meets a fabric reset may return any
       value and may set the bit, as for the 1.0 counters.
     - ``+test=resets`` (fabric reset clearing the count)
   * - L-10
     - A register reset with a counter at 0xFFFF sets its bit again.
     - medium
     - Sections 5.2 and 9 say so.
     - ``+test=registers``
   * - L-11
     - "State taken when ``in_ready`` falls" has no meaning while
       ``in_ready`` is already low, and for PLL and lock-loss resets the
       moment is not seen at the ports.
     - medium
     - Section 8.3 takes the state at ``in_`` from the beats accepted before
       ``in_ready`` rises again, and counts every beat accepted at ``out_``.
     - ``+test=resets`` (lock loss and PLL sequence under back-pressure)
   * - L-12
     - Wording: the count can move before the closing event; the setting of
       a bit lags a change by three or four reference edges; an object end
       in the capture cycle joins the new ``waiting``; "sent in full" at
       which moment; reads see any value the count passes through; a second
       reset "during the closing or the count".
     - low
     - Each stated in section 5.2, 8.3 or 9, or in section 6.2 of the
       Kepel-CHK specification.
     - ``+test=resets``, ``+test=registers``
   * - L-13
     - A second core reset while the ingress discarded the rest of an
       object set ``drop_start`` again, so the next discarded beat of the
       same object counted a second drop in ``DROP_COUNT``.
     - high
     - A core reset keeps ``drop_start`` while the ingress is dropping.
     - ``+test=resets`` (second core reset during a drop, ``DROP_COUNT``
       checked exactly)
   * - L-14
     - The descriptor side of the egress saw the path reset at its
       asynchronous assertion: ``drained``, ``desc_pop`` and ``flush`` read
       it, and it cleared the descriptor pointer synchronizer at once. A
       second core reset in the first cycle of an abort descriptor's
       presentation withdrew ``dsc_valid`` between edges, and an assertion
       close to an edge could split ``hold_count`` and the hold queue.
     - high
     - The fabric port logic that keeps its state through a core reset sees
       the path reset only through ``u_fab_path_sync``, a two-flop
       synchronizer in the top, and the descriptor write pointer takes a
       third stage, so that the core side's return to 0 reaches the pops
       after they have stopped. ``in_ready`` keeps its combinational fall
       (L-4).
     - ``+test=resets`` (second core reset in the first cycle of an abort
       descriptor's presentation)

The reviewer also found no fault in 23 worked cases, among them a reset in
each cycle around an object's first beat at ``out_`` and its last beat at
``in_``, one-beat objects, a fabric reset in either order with a core reset,
the register reset, and the bound of 8 + L fabric cycles, which holds with
at most 3 + L. Rows L-13 and L-14 were found later, on the release 1.1
RTL after its ECO, and their fixes are part of the release patch.

2. Checked and found sound
==========================

The reviewers recomputed the items below and found no fault: the walk
statistic, at most 16 cuts in an engine's own list, the slot and ring
capacities, the FIFO word widths, a 16 KiB object and a chunk that ends on a
segment's last byte, the 709 ps crossing bound, the divider and bypass setup
at 10 ns, the cell totals against 290,000 with each level under 110,000, the
partition area at 62% and 1.49:1, the macro pin edges and the R0 and MY
pairing, the north row width and the 1.6:1 die, the south and engine pin
counts, the macro access and dispatch stage delays, and the cut-selection loop
and one walk step in one cycle each. The cut FIFO must take 17 cuts of one
segment, and ``in_bytes`` is the byte count minus one. Both are in the
specification.

3. State of the covering tests
==============================

At the time of writing all twelve testbench runs pass on the current RTL, in
the two-state and in the four-state simulator (seed 1, and seeds 2 to 4 in
the two-state simulator). The RTL's own assertions are compiled into every
run, so a late decision, a walk into a full cut FIFO or a list entry into a
complete list buffer fails the run. Both Murphi models end without error with
every cover reached, and the model tests pass.

The runs that cover these rows were seen to fail on faults put into a copy of
the RTL. The faults are listed below with the run that caught each.

=======================================================  ====================================================
Fault                                                    Caught by
=======================================================  ====================================================
overflowed list accepted after the fourth step (F1)      ``+test=refusal``, wrong cut marks
a fifth walk step, decision at the eighth cycle (DR-4)   ``+test=refusal``, assertion on the decision bound
turn without four free cut FIFO entries (F2)             ``+test=backpressure``, assertion and wrong cuts
``cmt_free`` sent with ``cmt_accept`` (F4, R-2)          ``+test=backpressure``, assertion, object not drained
refusal without pre-emption of the younger slot (F3)     ``+test=deadlock``, not drained
held descriptors kept after a core reset (R-3)           ``+test=resets``, descriptors of a dropped object
abort length one too long (DR-2)                         ``+test=resets``
=======================================================  ====================================================

The checks below were run on the routed runs E6 and T15, again on E6
and T20 where a figure names T20, and on E7 and T26 where a figure names
T26 (runs/runs.rst).

- The scan shift simulation (DR-8, ``make scan-sim``) traced all 51 chains
  in the routed netlists, with the applied PLL divider off the chains, and
  shifted a walking one, a flush and a pseudo-random word through them. It
  passes, and the PLL's ``DIV`` and ``BYPASS`` pins held through shift.
  Its first run, on T9, found the divider on chain 49.
- The four-state reset simulation (DR-7, ``make reset-sim``) holds the three
  resets for 100 ns and finds no control output unknown in the 5 us after.
- Flat timing across the two levels (DR-4, ``make flat-timing``) gives
  +135.0 ps of setup and +33.9 ps of hold through the ``lst_`` and ``cmt_``
  ports on T26. Over every path it gives +7.6 ps of setup and +5.2 ps of
  hold. On T23 the commit unit had missed setup by 4.0 ps, which the core
  clock trunk removed (runs/clock_trunk.rst).
- Static IR analysis with the bump feed points (DR-10, sign-off run S9)
  missed on T15: the top dropped 7.2% on VDD, 7.4% on VSS and 7.0% on
  ``VDDPLL``, against 2% each, and the engine 0.68% against 1% (runs S8
  and S10). With the grid rebuilt (runs/ir_drop.rst), the whole sign-off
  run S11 on T20 passes the drop check: 1.93% on VDD, 1.84% on VSS and
  1.14% on ``VDDPLL``.
- DR-3 runs at 8 positions in a simulation build of its own
  (``make sim-positions8``, outside sign-off): the twelve runs pass, the
  deadlock run from seeds 1 to 4, and the workload gives 27,411 bytes per
  1,000 cycles. The build sets ``ENG_POSITIONS`` in the engine package;
  without it the synthesized engine is unchanged.
- DR-2 runs as reviewed: the resets run loses the lock at beat 2,000 of a
  200 KiB object (core reset alone, a divider change that holds ``LOCK``
  low for 2 us, and a register reset alone with the divider changed), and
  checks that the object never completes and that ``DROP_COUNT`` rises by
  one.
