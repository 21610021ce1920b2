=================================
Kepel-CHK interface specification
=================================

.. contents::
   :local:
   :depth: 1

1. Function at the ports
========================

Objects enter on the ingress stream as beats of 64 bytes. The same bytes leave
on the egress stream, in the same order and with the same beat boundaries, and
each byte that ends a content-defined chunk is marked. A descriptor (object,
offset, length) is sent for every chunk on a separate stream. The chunk
boundaries follow the chunking rule of the Kepel-CHK specification, section 2,
with the mask pair in use when the object starts. The three streams run on the
fabric clock. A register port on the reference clock sets the mask pair and the
PLL and reports status. The core clock is internal.

2. Clocks
=========

The clocks at the ports are listed below. They are mutually asynchronous.

=======  =====  =======  =======  ==============================================
Port     Edge   func     shift    Use
=======  =====  =======  =======  ==============================================
fab_clk  south  1.0 GHz  100 MHz  ingress, egress and descriptor streams
ref_clk  north  100 MHz  100 MHz  register port, PLL reference, reset sequencing
=======  =====  =======  =======  ==============================================

The core clock runs at ``ref_clk x DIV / 10`` (1.41 GHz at the default
``DIV`` of 141), or at ``ref_clk`` when the PLL is bypassed.

3. Ports
========

3.1 South edge
--------------

Every south port is in the fabric domain. Every input goes straight into a
flop, and ``in_ready`` is the AND of three flops. The ``out_`` and ``dsc_``
outputs come from a stage of two flops per stream, and a 2:1 multiplexer
selected by the registered ready drives the port. The budget is the part of the
fabric cycle used outside the block (input or output delay).

==========  ===  =====  ===============================  ==========================================================
Port        Dir  Width  Budget                           Function
==========  ===  =====  ===============================  ==========================================================
in_valid    in   1      450 ps                           ingress beat valid
in_ready    out  1      400 ps                           ingress beat accepted when both are high
in_first    in   1      450 ps                           first beat of an object
in_last     in   1      450 ps                           last beat of an object
in_bytes    in   6      450 ps                           bytes in the last beat minus one
in_obj      in   32     450 ps                           object id, taken from the first beat
in_data     in   512    450 ps                           beat data, byte j on bits [8j+7:8j]
out_valid   out  1      450 ps                           egress beat valid
out_ready   in   1      400 ps                           egress beat accepted when both are high
out_last    out  1      450 ps                           last beat of an object
out_data    out  512    450 ps                           beat data, byte j on bits [8j+7:8j]
out_cut     out  64     450 ps                           ``out_cut[j]`` = 1 when byte j is the last byte of a chunk
dsc_valid   out  1      450 ps                           descriptor valid
dsc_ready   in   1      400 ps                           descriptor accepted when both are high
dsc_obj     out  32     450 ps                           object id
dsc_offset  out  40     450 ps                           first byte of the chunk within the object
dsc_length  out  15     450 ps                           bytes in the chunk
dsc_abort   out  1      450 ps                           the object was interrupted (section 8.3)
fab_clk     in   1      fabric clock
fab_rst_n   in   1      fabric domain reset, active low
==========  ===  =====  ===============================  ==========================================================

The pins follow the fabric bridge's order, west to east: for ``k`` from 0 to
63, ``in_data[8k+7:8k]``, ``out_data[8k+7:8k]`` and ``out_cut[k]``, then
``in_valid``, ``in_ready``, ``in_first``, ``in_last``, ``in_bytes[5:0]``,
``in_obj[31:0]``, ``out_valid``, ``out_ready``, ``out_last``, ``dsc_valid``,
``dsc_ready``, ``dsc_obj[31:0]``, ``dsc_offset[39:0]``, ``dsc_length[14:0]``,
``dsc_abort``, ``fab_clk`` and ``fab_rst_n``.

3.2 North edge
--------------

The north ports are listed below in pin order, west to east.

==========  ===  =====  =================================  ============  =======================================
Port        Dir  Width  Clock                              Budget        Function
==========  ===  =====  =================================  ============  =======================================
ref_clk     in   1      reference clock, PLL reference
ref_rst_n   in   1      register domain reset, active low
core_rst_n  in   1      core domain reset, active low
reg_req     in   1      ref_clk                            5 ns          register request
reg_ack     out  1      ref_clk                            5 ns          register acknowledge
reg_write   in   1      ref_clk                            5 ns          1 write, 0 read
reg_addr    in   8      ref_clk                            5 ns          byte address, bits [1:0] ignored
reg_wdata   in   32     ref_clk                            5 ns          write data
reg_rdata   out  32     ref_clk                            5 ns          read data, 0 outside a read acknowledge
test_mode   in   1      1 in scan, PLL bypassed
scan_en     in   1      all                                              scan shift enable
scan_in     in   51     all                                3 ns (shift)  scan chain inputs
scan_out    out  51     all                                3 ns (shift)  scan chain outputs
==========  ===  =====  =================================  ============  =======================================

``test_mode`` and ``scan_en`` are held at 1 through shift and at 0 in
functional operation, so neither has a budget. The PLL supply
``VDDPLL`` comes from its own bump and is not a signal port.

4. Streams
==========

4.1 Handshake
-------------

All three streams use a valid and ready handshake on ``fab_clk``. A transfer
takes place at a rising edge where valid and ready are both high. Once valid is
high it must stay high, with its data unchanged, until the transfer. Ready may
rise and fall at any time. The block follows the same rule on ``out_`` and
``dsc_``, and the fabric bridge must follow it on ``in_``.

4.2 Ingress framing
-------------------

An object is a sequence of one or more beats. Its first beat carries
``in_first`` = 1 and its last beat ``in_last`` = 1, and a one-beat object
carries both. Every beat but the last holds 64 bytes. ``in_bytes`` gives the
number of bytes in the last beat minus one (0 to 63 for 1 to 64 bytes) and is
ignored on other beats. Bytes past the object's end in the last beat are
ignored. ``in_obj`` is taken from the first beat and ignored on the others.
Objects are beat aligned, so a beat never holds bytes of two objects. An
object holds 1 byte to 2^40 bytes.

``in_first`` must be 1 on the first beat of every object and 0 on every
other beat, because it decides where a drop ends (section 8.2). Outside a
drop the block does not check it, and a beat that follows a last beat starts
an object.

4.3 Mask pair of an object
--------------------------

The block takes the active mask pair of its core shadow when an object's first
beat reaches the dispatch, and chunks the whole object with that pair. The
pair is changed through the ``APPLY`` register (section 5.3). An object is
always chunked with both masks of one pair.

4.4 Egress framing
------------------

The egress stream carries every byte of every object that is not lost to a
reset, in order. Beat ``k`` of an object at the output holds the same bytes as
beat ``k`` at the input. Bytes past the object's end in its last beat are 0.
``out_last`` is 1 on the last beat of an object. No byte of a segment
(Kepel-CHK specification, section 2.5) leaves at ``out_`` before the
segment's last byte, its 16,384th or the object's last, has been accepted at
``in_``, so while the bridge pauses inside an object up to 16 KiB of it stay
in the block.

``out_cut[j]`` = 1 marks byte ``j`` of the beat as the last byte of a chunk.
The last byte of an object is always marked. A beat holds at most one other
mark, because every chunk that does not end its object holds at least 1,024
bytes. ``out_cut`` is 0 for bytes past the object's end.

4.5 Descriptors
---------------

One descriptor is sent for every chunk, in the order of the chunks on the
egress stream. Its fields are listed below.

==========  =================================================
Field       Value
==========  =================================================
dsc_obj     ``in_obj`` of the object
dsc_offset  first byte of the chunk within the object, from 0
dsc_length  bytes in the chunk, 1 to 16,384
dsc_abort   0
==========  =================================================

A descriptor with ``dsc_abort`` = 0 is presented only after the last beat of
its chunk has been accepted at the egress, so it always describes a chunk
delivered in full. An object that is interrupted at the output is closed by
one descriptor with ``dsc_abort`` = 1 (section 8.3). An object longer than
2^40 bytes is closed the same way when its offset overflows, and the rest of
its beats are not sent.

4.6 Order between the egress and descriptor streams
---------------------------------------------------

The two output streams are independent except that a chunk's descriptor never
comes before the chunk's last beat. Data may run ahead of the descriptors by
up to five chunks. When ``dsc_ready`` stays low, data keeps flowing until five
delivered chunks wait for their descriptors, and ``out_valid`` then stays low
before the last beat of the next chunk until descriptors are taken. When
``out_ready`` stays low, ``dsc_valid`` stays low once the next descriptor
waits for its data. Neither stream loses, repeats or reorders an item, and the
testbench must accept any lag between them within these rules.

5. Registers
============

5.1 Register handshake
----------------------

The register port uses a four-phase handshake on ``ref_clk``. The master
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
and holds them until ``reg_ack`` rises. The block performs the access and
raises ``reg_ack`` on the second rising edge of ``ref_clk`` at which
``reg_req`` is high. ``reg_rdata`` holds the read value while ``reg_ack`` is
high after a read, and 0 otherwise. The master then lowers ``reg_req``, and
``reg_ack`` falls on the second rising edge at which ``reg_req`` is low. The
master may raise ``reg_req`` again once ``reg_ack`` is low. Each access is
performed exactly once.

Addresses are byte addresses of 32-bit registers. An unmapped address reads 0,
ignores a write and is acknowledged. A write to a read-only register is
ignored and acknowledged.

5.2 Register map
----------------

The registers are listed below. All are read in the reference domain and,
except the two counters, return to their reset values on a reset of that
domain. ``POSITIONS`` reads the sizing parameter that the engines were built
with, 16.

====  =============  ===========  ==========  ====================================================================================
Addr  Name           Access       Reset       Function
====  =============  ===========  ==========  ====================================================================================
0x00  ID             RO           0x4B43484B  identification
0x04  POSITIONS      RO           POSITIONS   byte positions hashed per engine cycle (the ``POSITIONS`` parameter)
0x08  STRICT_MASK    RW           0xFFFE0000  pending strict mask
0x0C  LOOSE_MASK     RW           0xFFE00000  pending loose mask
0x10  APPLY          W1, RO busy  0           write bit 0 = 1 applies the pending pair, read bit 0 = transfer pending or in flight
0x14  PLL_CTRL       RW           0x0000008D  [7:0] DIV (141), [8] BYPASS (0)
0x18  STATUS         RO, W1C      0           see below
0x1C  DROP_COUNT     RO           0 (fabric)  [15:0] objects dropped at the ingress, saturating, cleared only by ``fab_rst_n``
0x20  ABORT_COUNT    RO           0 (fabric)  [15:0] descriptors sent with ``dsc_abort`` = 1, saturating, cleared only by ``fab_rst_n``
0x24  ACTIVE_STRICT  RO           0xFFFE0000  strict mask of the last apply
0x28  ACTIVE_LOOSE   RO           0xFFE00000  loose mask of the last apply
====  =============  ===========  ==========  ====================================================================================

Unused bits read 0. The bits of ``STATUS`` are listed below.

===  =============  ======  ==================================================================================
Bit  Name           Access  Meaning
===  =============  ======  ==================================================================================
0    locked         RO      PLL ``LOCK``, synchronized
1    drop           W1C     an object was dropped at the ingress since this bit was cleared
2    abort          W1C     an abort descriptor was sent since this bit was cleared
3    shadow_loaded  RO      the core shadow holds a loaded pair
4    core_reset     RO      the core domain is held in reset (port, register reset, PLL sequence or lock loss)
===  =============  ======  ==================================================================================

Bits 1 and 2 are set when ``DROP_COUNT`` or ``ABORT_COUNT`` moves to a value
other than 0. Both counters live in the fabric domain. ``DROP_COUNT`` rises
at the first rising edge of ``fab_clk`` after the first discarded beat of an
object is accepted, and ``ABORT_COUNT`` at the first rising edge after an
abort descriptor is accepted. They are read through Gray-coded two-flop
synchronizers. A read returns a value that the counter held within one
fabric cycle before the rising edge of ``ref_clk`` that precedes the first
edge at which ``reg_req`` is high. Only a fabric reset clears them, and it
does not set the bits. A register reset or a core reset leaves the counters
as they are. A register reset clears the bits, and the counters read their
fabric value again once the synchronizers have passed it. A counter held at
0xFFFF does not set its bit again.

5.3 Apply bit and shadow
------------------------

A pair is written to ``STRICT_MASK`` and ``LOOSE_MASK``, which change nothing by
themselves. A write of 1 to ``APPLY`` bit 0 copies the pending pair to
``ACTIVE_STRICT`` and ``ACTIVE_LOOSE`` at once, and requests a transfer of the
active pair to the core shadow through a four-phase handshake between the
reference and core domains. ``APPLY`` reads 1 from the write until the core
shadow holds the pair and the handshake has ended. While the core runs,
``APPLY`` reads 0 within 24 reference cycles of the acknowledge of the write
at a ``DIV`` of 20 or more, and within 32 at a ``DIV`` of 10 to 19 or in
bypass. The transfer takes longer at a lower ``DIV`` and while the core is in
reset.

An object whose first beat is accepted at ``in_`` after ``APPLY`` reads 0 is
chunked with the new pair. Any object accepted before that point may be
chunked with the old pair or the new one. The loose mask must be nested in the
strict mask (section 2.3 of the Kepel-CHK specification), which the block does
not check.

6. PLL control
==============

``PLL_CTRL`` sets the PLL's divider and bypass. ``DIV`` must be a value at
which the PLL locks (1 to 255 with the PLL model). The register's value
reaches the PLL pins only through the sequence below, which runs whenever the
register differs from the values at the pins. While the core runs, step 1
begins within three reference cycles of the acknowledge of the write. A
sequence under way runs to its end, lock included, before a new value is
applied (section 9).

====  ============================================================  ==================================================================
Step  Action                                                        Length
====  ============================================================  ==================================================================
1     core reset asserted, ``STATUS`` bit 4 = 1, ``in_ready`` low   1 reference cycle
2     new ``DIV`` and ``BYPASS`` applied to the PLL pins            at the end of step 1
3     settling                                                      64 reference cycles
4     wait for ``LOCK`` (skipped in bypass)                         until 200 reference cycles after the pins change in the PLL model
5     core reset released, shadow loaded again, ``in_ready`` rises  at most 60 reference cycles at a ``DIV`` of 10 or more, or in bypass
====  ============================================================  ==================================================================

A loss of ``LOCK`` while running asserts the core reset and restarts the
settling. A write of the values already applied starts no sequence. The same
sequence runs after a register reset, with ``DIV`` = 141 and ``BYPASS`` = 0.
A register reset returns the pins to these values at the first rising edge
of ``ref_clk`` in the reset at which ``test_mode`` is 0. Step 2 then changes
nothing, and the lock wait of a changed divider counts from that edge. A
core reset empties the data path (section 8.2), so software should change
``PLL_CTRL`` only while no object is in flight.

7. Test mode and scan
=====================

In shift mode ``test_mode`` and ``scan_en`` are 1, the PLL is bypassed (its
``BYPASS`` pin is the register OR ``test_mode``) and every clock runs at
100 MHz. The applied divider holds its value in test mode. The 51 chains are
mapped in the Kepel-CHK specification, section 10.3. ``test_mode`` may change
only while all three resets are asserted, and the resets must stay asserted for
at least their minimum length after it falls.

8. Resets
=========

8.1 Minimum length
------------------

``core_rst_n``, ``fab_rst_n`` and ``ref_rst_n`` are active low and may be
asserted at any time, alone or together, without reference to any clock. Each
must be held low for at least 100 ns. The length is derived in the Kepel-CHK
specification, section 6.3. No port accepts a transfer while the logic behind
it is in reset. The resets that hold each handshake low are listed below.
``in_ready`` falls at the assertion of each of them. ``out_valid`` and
``dsc_valid`` are 0 from the first rising edge of ``fab_clk`` after the
assertion of ``fab_rst_n``, because each port is driven by a multiplexer of
two flops (section 3.1). A beat or descriptor already presented is held
until it is accepted, as the handshake requires, except when ``fab_rst_n``
resets the bridge as well.

=========  ============================================================================================
Signal     Held at 0 until the release of
=========  ============================================================================================
in_ready   ``fab_rst_n``, ``core_rst_n``, ``ref_rst_n`` (through the PLL sequence)
out_valid  ``fab_rst_n``, and ``core_rst_n`` or ``ref_rst_n`` once a beat already presented is accepted
dsc_valid  ``fab_rst_n``
reg_ack    ``ref_rst_n``
=========  ============================================================================================

8.2 Reset of one domain
-----------------------

What a reset of each domain alone does at the ports is given below.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset alone
     - Seen at the ports
   * - core_rst_n
     - ``in_ready`` falls at once. A beat already presented at the egress
       stays until it is accepted, then ``out_valid`` stays low. Registers
       keep their values and ``reg_ack`` works. An open input object is dropped to its
       end. The descriptor port is not reset, and sends the descriptors of
       chunks delivered in full and then an abort descriptor for an open
       output object (section 8.3). After the release the shadow is loaded
       again, then ``in_ready`` rises.
   * - fab_rst_n
     - ``in_ready`` falls at once, ``out_valid`` and ``dsc_valid`` at the
       first rising edge of ``fab_clk`` after the assertion, and the data
       path is emptied. Registers and the shadow keep their values. The
       fabric bridge is reset by the same signal, so no abort descriptor is
       sent and the egress starts with no open object. ``DROP_COUNT`` and
       ``ABORT_COUNT`` return to 0.
   * - ref_rst_n
     - ``reg_ack`` falls at once and every register but the two counters
       returns to its reset value. The PLL sequence of section 6 always runs
       with the defaults and holds the core in reset, so the data path is
       emptied as for a core reset, with the same outcomes (section 8.3), and
       the default pair is loaded into the shadow before ``in_ready`` rises.

After any reset that empties the data path, the ingress accepts beats and
discards them until a beat with ``in_first`` = 1, which starts an object.
Every object of which beats were discarded counts once in ``DROP_COUNT``. When
the resets of several domains overlap, each has its effect, and a fabric reset
suppresses the abort descriptor.

8.3 Objects cut by a reset
--------------------------

A core reset, whether from ``core_rst_n``, a register reset or the PLL
sequence, treats the objects in flight as follows.

================================================================  ============================================================================
Object state at the reset                                         Outcome
================================================================  ============================================================================
input open (first beat accepted at ``in_``, last beat not yet)    rest of its beats discarded up to its ``in_last``, counted in ``DROP_COUNT``
output open (first beat accepted at ``out_``, last beat not yet)  descriptors of its chunks delivered in full, then one abort descriptor
accepted at ``in_``, no beat yet accepted at ``out_``             lost with no descriptor and no count
last beat accepted at ``out_``                                    complete, every descriptor still sent
================================================================  ============================================================================

The abort descriptor carries ``dsc_obj`` of the object, ``dsc_offset`` = the
first byte of the chunk that was open at the output, ``dsc_length`` = the bytes
of that chunk accepted at the output (0 when the reset fell between chunks)
and ``dsc_abort`` = 1. It counts in ``ABORT_COUNT``. The fabric bridge must
treat every object accepted at ``in_`` and not closed at the output as lost,
because an object that lies wholly inside the block at the reset leaves no
trace at the ports. This is a known weakness of the design.

8.4 First transfer after a reset
--------------------------------

A register request that is high when ``ref_rst_n`` rises, or raised in the
first cycle after, is performed once, and ``reg_ack`` rises at most five
rising edges of ``ref_clk`` after ``ref_rst_n`` rises. The ingress accepts a
beat in the first cycle that ``in_ready`` is high after a reset. While no PLL
sequence is under way and the core runs at a ``DIV`` of 10 or more or in
bypass, ``in_ready`` rises at most 60 reference cycles after the release of
``core_rst_n`` or ``fab_rst_n``. After a register reset it rises at step 5 of
the PLL sequence (section 6). The egress may be ready in any cycle.

9. Requests that meet
=====================

The outcome where two requests meet on one register, stream or resource is
given below. Where the order is free, either outcome may occur and the
testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 27 73

   * - Case
     - Outcome
   * - ``APPLY`` written while an object is being sent
     - the object keeps the pair taken at its first beat. Which of the
       objects accepted before ``APPLY`` reads 0 take the new pair is free,
       but in object order: once an object takes the new pair, every later
       one does
   * - ``APPLY`` written while a transfer is in flight
     - ``ACTIVE_*`` change at once and a second transfer follows the first.
       ``APPLY`` reads 1 until the core holds the last applied pair
   * - mask register written while a transfer is in flight
     - only the pending pair changes. The transfer carries the pair of the
       last ``APPLY``
   * - mask registers written between objects without ``APPLY``
     - no effect on any object
   * - W1C write to ``STATUS`` and a new drop or abort in one cycle
     - the bit stays set
   * - counter at 0xFFFF
     - holds at 0xFFFF
   * - ``PLL_CTRL`` written during its own sequence
     - the register takes the new value. The sequence under way ends at its
       lock, then the sequence runs again with the last value written, and
       the core stays in reset until the PLL runs at it, at most two
       sequences after the last write. After a divider at which the PLL
       does not lock, only a register reset releases the core
   * - ``PLL_CTRL`` written with the applied values
     - no sequence, no core reset
   * - ``ref_rst_n`` during a register handshake
     - ``reg_ack`` falls at once. A write in that cycle may or may not be
       done, and the reset then returns the register to its default. The
       master starts the access again
   * - request held high across the end of ``ref_rst_n``
     - performed once after the release (section 8.4)
   * - core or register reset during a shadow transfer
     - the transfer is abandoned, the shadow is loaded again after the
       release, ``in_ready`` stays low until then
   * - ``ref_rst_n`` during a PLL sequence
     - the sequence starts again with the defaults
   * - a beat without ``in_first`` after a last beat, outside a drop
     - starts an object
   * - ``in_first`` and ``in_last`` on one beat
     - a one-beat object
   * - ``dsc_ready`` low while egress data flows
     - data continues up to five chunks ahead, descriptors follow in order
       (section 4.6)
   * - ``out_ready`` low while descriptors wait
     - descriptors of undelivered chunks wait for their data
   * - ``core_rst_n`` and ``fab_rst_n`` together
     - as a fabric reset, the bridge is reset too and no abort is sent
   * - reset at a chunk boundary of an open output object
     - abort descriptor with ``dsc_length`` = 0
