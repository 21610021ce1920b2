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
runs by their stage.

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
     - ``+test=framing`` (objects of 40 KiB, 30,000 B, 16 KiB + 100 B and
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
     - ``+test=resets``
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
       a witness of a filled younger slot), ``+test=deadlock``,
       ``+test=backpressure`` (``dsc_ready`` low for 2,000 cycles)
   * - DR-4
     - With a register stage at the top on both the list and decision paths,
       the last list entry takes two cycles to arrive and the decision two to
       return, so four walk steps give nine cycles, not seven.
     - high
     - ``lst_`` and ``cmt_`` run flop to flop between engine and commit unit,
       with pins at the end of each port edge nearest the centre column, and
       the seven cycles count from the turn (Kepel-CHK specification, section 3.5).
     - testbench assertion on every decision in every run, flat timing of
       the ``lst_`` and ``cmt_`` paths at the slow corner after routing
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
     - ``+test=periodic`` (figure under 36,000 listed as a miss with its
       cause), model tests on periodic content and constant fill
   * - DR-6
     - The ring needs about 1.1 macro accesses a cycle. With banks in address
       order, once the ring fills (a refusal, or ``out_ready`` low for 3,000
       cycles) the write pointer trails the read pointer in one bank and
       throughput falls from 45 to 32 bytes per cycle.
     - medium
     - Beats are interleaved across the four macro pairs, reads go first,
       and each pair has a one-beat write buffer (Kepel-CHK specification, section 5).
     - ``+test=refusal``, ``+test=backpressure`` (``out_ready`` low for
       3,000 cycles), each with its figure after the event
   * - DR-7
     - After masks of 16 and 12 bits are written, a register reset alone
       reads back the defaults while the core chunks with the old pair. Two
       separate mask writes let an object start with a mixed pair.
     - medium
     - The whole shadow is loaded again when the register or core domain
       leaves reset, ``in_ready`` stays low until then, and a pair takes
       effect only through the apply bit (Kepel-CHK specification, section 6.2).
     - ``+test=resets`` and ``+test=registers`` with non-default masks,
       four-state reset simulation
   * - DR-8
     - ``BYPASS`` and ``DIV`` come from scanned flops, so a flush pattern
       turns the bypass off in half the shift cycles and the core chains see
       the fast PLL clock.
     - medium
     - The ``BYPASS`` pin is the register OR ``test_mode``, the applied
       divider is out of the chains and holds in test mode, and the shift
       SDC sets ``test_mode`` by case analysis (Kepel-CHK specification, section 7).
     - scan shift simulation (not yet run)
   * - DR-9
     - Each object is a segment that holds one of eight slots for about 25
       cycles, so 64-byte objects reach about 20 bytes per cycle.
     - medium
     - Masks and flags travel beside the data instead of in a header beat.
       No further fix, because the two-slot engine buffer is part of the
       required architecture. The target holds from 256-byte objects on and
       64-byte objects are a known limit.
     - ``+test=small_objects``, which reports its figure
   * - DR-10
     - With one source point per 40 um bump on stock strap density, the ring
       row draws 1.43 W/mm2 of macro power and a mesh model gives 3.3% drop
       against the top's 2%.
     - medium
     - Each 16 um pad is given as source points on every M7 strap under it,
       and M7 covers at least 20% per rail over the macro rows
       (Kepel-CHK specification, section 10.2).
     - power grid stage at the floorplan (early grid analysis), sign-off IR
       at the top
   * - DR-11
     - Objects of 16,448 bytes alternate a 16 KiB segment and a one-beat
       tail, so round robin sends every full segment to engines 0 and 2 and
       throughput is 32 bytes per cycle (every size from 16,385 to 18,431
       bytes fails).
     - medium
     - Each segment goes to an engine with a free slot and the fewest bytes
       left to hash, ties broken by rotation (Kepel-CHK specification, section 4.2).
     - ``+test=fixed_16448``, ``+test=fixed_18000``, Murphi message model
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
     - Murphi message and cycle models, testbench assertion that no list
       starts without a credit, ``+test=fixed_16448``
   * - R-3
     - A chunk's descriptor is queued when its last beat enters the egress
       FIFO, then a core reset empties the FIFO. The consumer holds a
       descriptor with ``dsc_abort`` = 0 for bytes it never receives.
     - high
     - Each descriptor is held on the fabric side until its chunk's last
       beat is accepted at the egress. A reset discards held descriptors of
       undelivered data and closes the object with one abort descriptor
       (Kepel-CHK interface specification, section 8.3).
     - ``+test=resets``
   * - R-4
     - Software writes ``DIV`` = 120 while objects flow. The PLL output
       changes frequency and loses lock while the core runs on it.
     - high
     - ``DIV`` and ``BYPASS`` reach the PLL only through a sequence that
       holds the core reset, applies the values, waits 64 reference cycles
       and releases on ``LOCK``. The same sequence runs after a register
       reset (Kepel-CHK specification, section 7).
     - ``+test=registers`` (``PLL_CTRL`` written mid-run), ``+test=resets``
       (register reset after ``DIV`` = 120)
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
     - ``+test=resets``, ``+test=framing`` (stray ``in_first``)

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

The model tests (``tests/test_model.py``) cover DR-1, DR-5 and R-1 at the
level of the reference model and pass. The testbench holds the twelve runs
named above, but none of them has yet been recorded as passing on the RTL, so
no row that rests on one is closed. The Murphi models are in
progress and their results will stand in "Commit protocol model check". Not
yet built: the scan shift simulation (DR-8), the four-state reset simulation
(DR-7), the flat timing run (DR-4) and the early grid analysis (DR-10). The
8-position run of DR-3 needs ``POSITIONS`` = 8, which the sign-off testbench
cannot set, and is not yet built.
