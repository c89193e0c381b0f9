..
   ==========================================================================
   interface.rst  Ports, words and registers of Nepheline-RDV
   ==========================================================================

=====================================
Nepheline-RDV interface specification
=====================================

1. Overview
===========

Nepheline-RDV tracks up to 4,096 open transfers of a multipath get. The
receive pipeline presents one event per cycle on the west event port. Every
accepted event is answered by exactly one status word on the east status
port, a fixed number of cycles later. Transfers that stall are resent, one
gap at a time, through the east retransmit port. Software configures the
engine and reads its counters over an AXI4-Lite slave on the north edge.

All sizes are in 64-byte blocks. Offsets, lengths and counts are 16 bits.
A transfer ID is 12 bits. ``id[2:0]`` selects one of eight tracker slices
and ``id[11:3]`` is the local index inside that slice.

2. Ports of ``rdv_top``
=======================

2.1 Port list
-------------

The ports of the top level are listed below. Every output is driven from a
flip-flop, gated only by the reset gate of its own clock domain (section 6).
The gate of the ``clk`` outputs follows ``rst_n`` and that of the ``axi_``
outputs follows ``rst_axi_n`` alone.

=====================  =====  ======  ===========  ==============================
Port                   Dir    Width   Clock        Function
=====================  =====  ======  ===========  ==============================
``clk``                in     1       --           core clock, 900 MHz
``clk_axi``            in     1       --           register clock, ``clk`` / 2
``rst_n``              in     1       async        core reset, active low
``rst_axi_n``          in     1       async        register reset, active low
``evt_valid``          in     1       ``clk``      event offered
``evt_data``           in     48      ``clk``      event word (section 3.1)
``evt_ready``          out    1       ``clk``      event accepted at this edge
``sts_valid``          out    1       ``clk``      status word present
``sts_data``           out    32      ``clk``      status word (section 3.2)
``rtx_valid``          out    1       ``clk``      retransmit request present
``rtx_data``           out    40      ``clk``      request word (section 3.3)
``rtx_ready``          in     1       ``clk``      scheduler takes the request
``axi_awvalid``        in     1       ``clk_axi``  write address valid
``axi_awready``        out    1       ``clk_axi``  write address ready
``axi_awaddr``         in     12      ``clk_axi``  write byte address
``axi_wvalid``         in     1       ``clk_axi``  write data valid
``axi_wready``         out    1       ``clk_axi``  write data ready
``axi_wdata``          in     32      ``clk_axi``  write data
``axi_wstrb``          in     4       ``clk_axi``  write byte strobes
``axi_bvalid``         out    1       ``clk_axi``  write response valid
``axi_bready``         in     1       ``clk_axi``  write response ready
``axi_bresp``          out    2       ``clk_axi``  write response
``axi_arvalid``        in     1       ``clk_axi``  read address valid
``axi_arready``        out    1       ``clk_axi``  read address ready
``axi_araddr``         in     12      ``clk_axi``  read byte address
``axi_rvalid``         out    1       ``clk_axi``  read data valid
``axi_rready``         in     1       ``clk_axi``  read data ready
``axi_rdata``          out    32      ``clk_axi``  read data
``axi_rresp``          out    2       ``clk_axi``  read response
``scan_mode``          in     1       static       test mode, bypasses reset synchronizers
``scan_en``            in     1       ``clk``      scan shift enable
``scan_in``            in     19      both         scan chain inputs (chain 18 on ``clk_axi``)
``scan_out``           out    19      both         scan chain outputs (chain 18 on ``clk_axi``)
=====================  =====  ======  ===========  ==============================

``clk_axi`` is divided from ``clk`` outside the block. Its rising edges
coincide with every other rising edge of ``clk``, and the two clocks are
timed as one synchronous system. The AXI slave has no ``axi_awprot`` or
``axi_arprot`` inputs.

In functional mode ``scan_mode`` and ``scan_en`` are held low. The scan
outputs are tied low in the RTL and connected when the chains are stitched.
Chains 0 to 15 run through the slices (slice ``k`` holds chains ``2k`` and
``2k+1``), chains 16 and 17 through the top's ``clk`` registers, and chain 18
through the top's ``clk_axi`` registers.

2.2 Handshakes
--------------

An event is accepted at a rising edge of ``clk`` where ``evt_valid`` and
``evt_ready`` are both high. ``evt_ready`` does not depend on ``evt_valid``
in the same cycle. The sender may hold or change ``evt_data`` freely while
``evt_ready`` is low.

The status port has no ready. ``sts_valid`` is high for exactly one cycle
for every accepted event, and ``sts_data`` is zero while ``sts_valid`` is
low. Status words leave in the order in which their events were accepted.

The retransmit port follows the usual valid and ready rule. Once
``rtx_valid`` is high, ``rtx_data`` holds until the edge at which
``rtx_ready`` is high. ``rtx_data`` is zero while ``rtx_valid`` is low.

The AXI4-Lite slave follows the AMBA AXI4-Lite rules for the signals
listed. It holds at most one write and one read outstanding. ``axi_awready``
and ``axi_wready`` are high at every ``clk_axi`` edge after the one that
takes a write response, until the handshake on their own channel, while the
core logic is out of reset.

2.3 Latency and rate
--------------------

If an event is accepted at edge ``k`` and meets no contention, its status
word is sampled with ``sts_valid`` high at edge ``k + 9``. This latency of
9 cycles is the same for every event of every kind, errors included.

An event meets contention when the slice it addresses (``id[2:0]``) took an
event of a different transfer ID one cycle earlier. Such an event waits in
the ingress buffer, and each cycle of waiting adds one cycle to its own
latency and to that of every event accepted after it until the buffer
empties. An event of the same ID as the event taken by its slice one cycle
earlier never waits. A single transfer can therefore take every cycle, and
eight slices addressed in turn can take one event per cycle between them.

``evt_ready`` is low while ``rst_n`` is applied or has not yet been
released through its synchronizer, while the slices clear their memories
after ``rst_n`` (section 6), while the two-entry ingress buffer is full, and
for the two cycles of a scan slot (section 5.4). A scan slot therefore
delays no accepted event, except one already waiting through contention.

Scan slots lower the rate. A slice takes a scan slot when a pending resend
or abort finds no free cycle on its record bank, and each slot removes two
cycles from the whole block. A record bank that serves a chunk every other
cycle, read by the chunk and written by its result through the write
buffer, has no free cycle. While transfers on such a bank stall, each of
their resends can therefore cost the block two cycles, and over ``T``
cycles with ``S`` scan slots the block accepts at most ``T - 2S`` events.

3. Words
========

3.1 Event word
--------------

The event word carries an operation, the transfer ID and a payload whose
meaning depends on the operation.

===========  ===========================  ===================================
Bits         Open (op 0)                  Chunk (op 1)
===========  ===========================  ===================================
``[47:46]``  ``2'd0``                     ``2'd1``
``[45:34]``  transfer ID                  transfer ID
``[33:32]``  ignored                      ignored
``[31:16]``  length in blocks             offset of the first block
``[15:8]``   ignored                      block count, high byte
``[7:0]``    path mask                    block count, low byte
===========  ===========================  ===================================

A close (op 2) uses only the operation and the ID. Op 3 is reserved.

3.2 Status word
---------------

Every accepted event returns one status word with this layout.

===========  ================================================================
Bits         Field
===========  ================================================================
``[31:20]``  transfer ID of the event
``[19:16]``  result code (table below)
``[15:0]``   contiguous prefix of the transfer after the event
===========  ================================================================

The result codes are as follows. Where a code says that nothing changes,
neither the record, the metadata word nor the activity bit is written.

====  ================  =========================================================
Code  Name              Meaning
====  ================  =========================================================
0     ``OPENED``        open accepted, prefix 0
1     ``PROGRESS``      chunk added new blocks, transfer not complete
2     ``COMPLETE``      chunk made the prefix equal to the length
3     ``DUPLICATE``     every block of the chunk was already held, nothing changes
4     ``DROPPED``       the chunk would need more extents than a record has, nothing changes
5     ``CLOSED``        close accepted, prefix field gives the prefix before the close
6     ``NOT_OPEN``      chunk or close for a transfer that is not open, nothing changes, prefix 0
7     ``ALREADY_OPEN``  open for a transfer that is open, nothing changes
8     ``BAD_RANGE``     open with length 0 or path mask 0, or chunk with count 0 or ending beyond the length, nothing changes
9     ``BAD_OP``        reserved operation, nothing changes
====  ================  =========================================================

Errors are checked in this order: ``BAD_OP``; for an open, ``ALREADY_OPEN``
and then ``BAD_RANGE``; for a chunk or close, ``NOT_OPEN`` and then, for a
chunk, ``BAD_RANGE``. A transfer stays open after ``COMPLETE`` until it is
closed or aborted, and every later chunk of it within the length returns
``DUPLICATE``. For
``NOT_OPEN`` and a ``BAD_OP`` on a transfer that is not open, the prefix
field is 0. Otherwise it is the transfer's prefix.

3.3 Retransmit request word
---------------------------

A retransmit request asks the scheduler to fetch one gap of a stalled
transfer again on the next allowed path, or reports that the transfer was
aborted.

===========  ================================================================
Bits         Field
===========  ================================================================
``[39:28]``  transfer ID
``[27:12]``  first block of the gap (the prefix)
``[11:4]``   blocks in the gap, capped at 255 (0 for an abort)
``[3:1]``    path for the resend (0 for an abort)
``[0]``      abort flag
===========  ================================================================

The gap runs from the prefix to the start of the lowest extent, or to the
length when the record holds no extent.

4. Transfer state
=================

4.1 Record
----------

Each transfer has a 128-bit record in one of the slice's two record banks.

=============  =============================================================
Bits           Field
=============  =============================================================
``[127:112]``  length, 0 when the transfer is not open
``[111:96]``   contiguous prefix: blocks 0 to prefix - 1 are held
``[95:80]``    extent 0 start
``[79:64]``    extent 0 end (first block not held)
``[63:48]``    extent 1 start
``[47:32]``    extent 1 end
``[31:16]``    extent 2 start (0 when ``EXTENTS`` is 2)
``[15:0]``     extent 2 end (0 when ``EXTENTS`` is 2)
=============  =============================================================

An extent with start equal to end is empty. The extents in use are the
lowest-numbered ones, sorted by start, disjoint, never adjacent to each
other and never touching the prefix, so that every extent start is greater
than the prefix. ``EXTENTS`` is 3 in this design; a build with 2 leaves
extent 2 at zero.

A chunk covers blocks ``offset`` to ``offset + count - 1``. Its merge forms
the union of the prefix, the extents and the chunk, and joins intervals that
overlap or touch. If the interval that starts at block 0 now ends beyond
the old prefix, the prefix grows to its end. If the union needs more than
``EXTENTS`` extents, the chunk is dropped.

4.2 Metadata word
-----------------

Each transfer also has a 32-bit metadata word in one of the slice's two
metadata banks. Events never read it.

===========  ================================================================
Bits         Field
===========  ================================================================
``[31]``     open
``[30]``     complete
``[29:27]``  retry count
``[26:24]``  path index of the last resend
``[23:16]``  path mask given at the open
``[15:0]``   timestamp, in ticks of 256 core cycles
===========  ================================================================

An open writes ``{1, 0, 0, 0, mask, now}``. A chunk that completes the
transfer writes ``{1, 1, 0, ...}`` with every other field zero. A close
writes zero. Each slice keeps its own tick counter, reset by ``rst_n``.

4.3 Activity bit
----------------

Each transfer has an activity flip-flop in its slice. A ``PROGRESS`` chunk
sets it. An open and a close clear it. The timeout scanner reads and clears
it (section 5).

5. Timeout and retransmission
=============================

5.1 Sweep
---------

Each slice's scanner visits its 256 metadata addresses in order, reading
both metadata banks at one address in one cycle, and starts again after the
last. It uses only metadata-bank cycles that no event write needs. An entry
that is not open, or is complete, is passed over.

For an open entry whose activity bit is set, the scanner writes the
timestamp ``now`` and a retry count of 0, keeps the path index and the
mask, and clears the bit. For one whose
bit is clear and whose age ``(now - timestamp) mod 2^16`` is at least the
``TIMEOUT`` register, the entry is stalled. A ``TIMEOUT`` of 0 stalls
nothing. Values above 65,520 ticks can miss a stall, because the age then
wraps within one sweep, and are not supported.

The tick is 256 cycles of ``clk`` at every speed grade, not a fixed time. A
``TIMEOUT`` of ``N`` ticks is ``N x 256`` core cycles: 284.4 ns a tick at
the 900 MHz grade and 256.0 ns at the 1.0 GHz grade. The same value
therefore stalls an entry about 10% sooner in time at 1.0 GHz (8 ticks:
2.28 us against 2.05 us), and software that wants a time scales the value
by the grade (integration notes, section on speed grades). The ages in
cycles, the sweep's cycles in ``SWEEP_LAST`` and ``SWEEP_MAX``, and every
cycle count of this document are the same at both grades.

A stalled entry goes into the slice's four-entry pending-resend list and
the sweep moves on. A stalled entry met while the list is full is left as
it is for the next sweep. A slice ends a sweep each time its scanner passes
the last address, and the top measures the cycles between two such ends.

5.2 Resend and abort
--------------------

A pending entry reads its record in a free record-bank cycle, forms its
request and raises it to the egress. The path is the first one, searching
upward from the entry's path index plus one and wrapping at 8, whose bit is
set both in the transfer's path mask and in the ``PATH_MASK`` register.
The search ends at the entry's own path index, so a transfer with a single
allowed path is resent on it. When
the request is granted, the request word leaves and the metadata word is
written with timestamp ``now``, retry count plus one and the new path index,
before the scanner reads that address again. Neither happens without the
other. A grant that the slice cannot serve at once gives no word, and the
entry asks again.

An entry whose retry count is at least ``RETRY_LIMIT``, or for which no path is
allowed by both masks, is aborted instead. Its abort word leaves, and its
metadata word and record are both written to zero with it. The record
write enters the write buffer in the cycle of the word, so a later event of
that ID sees the transfer as not open.

5.3 Events against the scanner
------------------------------

An event always wins over the scanner on the same transfer. Where both meet
on one ID, the outcomes are these.

* A pending resend or abort is dropped whole, request word and writes
  together, if an event of that ID is anywhere from the slice's input
  register to its merge register when the entry is released, or has passed
  the merge stage since the scanner read the entry. The transfer is judged
  again on a later sweep.
* A timestamp refresh is cancelled, and the activity bit stays set, if an
  event of that ID is in the same window between the scanner's read and its
  write.
* An event that follows an abort's release sees the transfer as not open.

5.4 Scan slot
-------------

If a pending entry finds no free cycle on its record bank, its slice raises
``bubble`` for one cycle. The distributor samples it, lowers ``evt_ready``
for two cycles and issues no event to any slice in the two matching slots.
A ``bubble`` sampled high by the distributor at edge ``t`` gives these
fixed edges:

* ``evt_ready`` is low at edges ``t + 2`` and ``t + 3``, so no event is
  accepted there;
* no event enters the distributor register at edges ``t + 3`` and ``t + 4``,
  including one that waits in the ingress buffer through contention;
* no event read uses any record bank at SRAM edges ``t + 5`` and ``t + 6``.

One of those slots serves the scanner and the other a write-buffer drain.

5.5 Several slices
------------------

The egress grants the slices' requests round-robin, starting after the slice
granted last, and never grants a slice at the two edges after its grant. Each
slice releases its pending entries oldest first. Requests of different
slices leave in grant order. When ``rtx_ready`` is held low the egress
buffer fills, grants stop, the pending lists fill, and the sweeps go on
without adding entries.

6. Resets
=========

Each clock domain has its own reset synchronizer, driven by the domain's
own reset alone, and at power-up each domain is reset by its own reset.
Assertion reaches the domain's port gates at once, asynchronously, and
reaches the domain's logic through further flip-flops, so that every
register of the domain is reset on the same edge. Release is synchronous.
With ``scan_mode`` high both synchronizers are bypassed and hold their
domain out of reset.

================  =========================================================
Reset             Effect
================  =========================================================
``rst_n``         ``evt_ready``, ``sts_valid`` and ``rtx_valid`` fall at
                  once. Every transfer is closed, the pipeline, buffers and
                  pending lists are emptied, and the configuration and
                  counter registers return to their reset values. After
                  release every slice writes zero to all four of its banks
                  in 256 cycles, and ``evt_ready`` rises once all slices
                  are done. The AXI slave is not reset (see below).
``rst_axi_n``     ``axi_awready``, ``axi_wready``, ``axi_arready``,
                  ``axi_bvalid`` and ``axi_rvalid`` fall at once, and any
                  response not yet taken is lost. The configuration and
                  counters are core-domain registers and are not changed,
                  nor is the event traffic.
================  =========================================================

``rst_n`` must be held low for at least 6 ``clk`` cycles and ``rst_axi_n``
for at least 4 ``clk_axi`` cycles. While either reset is applied, no port
of that domain completes a handshake.

``evt_ready`` rises after the 264th rising edge of ``clk`` that follows
the release of ``rst_n``, so the first event can be accepted at the
265th. A release that meets the first edge can add one edge.

Under ``rst_n`` alone the AXI slave keeps its state, and its outputs change
only after rising edges of ``clk_axi``. A response already presented stays
valid, with its data, until its handshake. Every accepted request is
answered, a read with the register's value at its accepting edge and a
write with its response code. A write accepted before the core registers
are reset leaves the register at its reset value once they are. A write
whose address and data are accepted on either side of the reset applies
after it.

No AXI request is accepted at a ``clk_axi`` edge at which the core logic is
in reset, nor before it has left reset. Counted in rising edges of ``clk``
from the assertion of ``rst_n``, the last ``clk_axi`` edge that can accept
a request is the third or fourth, and the core registers are reset from the
fifth. After a metastable first synchronizer stage each comes one edge
later. Counted from the release of ``rst_n``, the first request can be
accepted at the tenth or eleventh edge.

7. Registers
============

7.1 Map
-------

The registers are 32 bits wide at 4-byte aligned addresses. The
configuration and the counters are held in the core domain and reset by
``rst_n`` only.

=========  ===============  ====  ==============  ===============================
Address    Name             Type  Reset           Function
=========  ===============  ====  ==============  ===============================
``0x000``  ``ID``           RO    ``0x4E524456``  block identifier
``0x004``  ``CTRL``         RW    ``0x00000001``  bit 0 scanner enable, bit 1 counter clear (write 1, reads 0)
``0x008``  ``STATUS``       RO    --              bit 0 memories cleared after reset, bit 1 ``SATURATED`` (section 7.3)
``0x00C``  ``TIMEOUT``      RW    ``0x00000010``  bits 15:0, timeout in ticks of 256 ``clk`` cycles
``0x010``  ``PATH_MASK``    RW    ``0x000000FF``  bits 7:0, paths in service
``0x014``  ``RETRY_LIMIT``  RW    ``0x00000003``  bits 2:0, resends before an abort
``0x020``  ``EVENTS``       RO    0               status words sent
``0x024``  ``COMPLETIONS``  RO    0               status words with code ``COMPLETE``
``0x028``  ``DROPS``        RO    0               status words with code ``DROPPED``
``0x02C``  ``RESENDS``      RO    0               request words taken with abort flag 0
``0x030``  ``ABORTS``       RO    0               request words taken with abort flag 1
``0x034``  ``SWEEP_LAST``   RO    0               cycles of the latest full sweep of any slice
``0x038``  ``SWEEP_MAX``    RO    0               longest full sweep in cycles since reset or counter clear
=========  ===============  ====  ==============  ===============================

Address bits 1:0 are ignored. ``SWEEP_LAST`` and ``SWEEP_MAX`` hold 16
bits and read 0 in bits 31:16. Unused bits read 0 and ignore writes. ``axi_wstrb`` selects the bytes
written. A read or write of an address outside the map returns ``SLVERR``
(``2'b10``) with read data 0 and changes nothing. A write to a read-only register is ignored
and returns ``OKAY``.

With ``CTRL`` bit 0 low the scanners stop where they are, and the sweep
measurement restarts when they resume.

The five word counters, ``EVENTS``, ``COMPLETIONS``, ``DROPS``, ``RESENDS``
and ``ABORTS``, each step by one for every word that they count, at most
once a cycle. They saturate at ``0xFFFFFFFF`` and never wrap to zero. A
counter at ``0xFFFFFFFF`` holds that value until a counter clear (``CTRL``
bit 1) or ``rst_n``. ``rst_axi_n`` does not change the counters.

7.2 Ordering
------------

The outcomes where requests meet on one register are these.

* A write and a read accepted at the same ``clk_axi`` edge: the read returns
  the value from before the write.
* A write is applied at the ``clk`` edge that follows its acceptance, and a
  read accepted at any later ``clk_axi`` edge returns the new value.
* A counter read returns the count at the edge at which the read is
  accepted, that is, the words sampled at the ports before that edge. A
  word sampled at that edge is counted by a later read. A read accepted
  after ``rst_n`` asserts also counts the words that the reset kept from
  the ports since the assertion, at most one a cycle. The count is taken
  whole in one cycle, so no bit is torn.
* A step adds one to a counter below ``0xFFFFFFFF``, for example
  ``0x0000FFFF`` to ``0x00010000``, ``0xFFFEFFFF`` to ``0xFFFF0000`` and
  ``0xFFFFFFFE`` to ``0xFFFFFFFF``. A step at ``0xFFFFFFFF`` is not counted,
  and the counter keeps that value.
* A counter clear sets every word counter to zero at the edge at which it
  applies, whether saturated or not. The word sampled at the edge at which
  the clear applies is lost from the count.
* A configuration change applies to every slice within 4 ``clk`` cycles of
  the write. An entry already in a pending list keeps the path search it
  started with.

7.3 Status
----------

``STATUS`` holds the two fields below. Its other bits read 0.

===========  ================================================================
Bits         Field
===========  ================================================================
``[1]``      ``SATURATED``, 1 while any word counter holds ``0xFFFFFFFF``
``[0]``      memories cleared after reset
===========  ================================================================

``SATURATED`` reads 1 while any of the five word counters, ``EVENTS``,
``COMPLETIONS``, ``DROPS``, ``RESENDS`` and ``ABORTS``, holds
``0xFFFFFFFF``, and 0 otherwise. ``SWEEP_LAST`` and ``SWEEP_MAX`` have no
part in it. A read returns the bit as it is at the edge at which the read
is accepted, like every other field (section 7.2), so it agrees with the
five counters at that edge.

Bit 0 is 0 from the fifth rising edge of ``clk`` after the assertion of
``rst_n``, at which the core registers are reset (section 6), until the
slices have cleared their memories after its release. After a metastable
first synchronizer stage that edge is the sixth. The bit rises at the same
edge as ``evt_ready`` after the clear. After the release, a read accepted
at the first edge at which ``evt_ready`` is high returns 1, and one
accepted earlier returns 0.

The bit has no state of its own and follows the counters. A saturated
counter holds its value until a counter clear (``CTRL`` bit 1) or
``rst_n``, so ``SATURATED`` holds until then as well. A counter clear
returns it to 0 at the edge at which the clear applies, and ``rst_n``
returns it to 0 with the counters. ``rst_axi_n`` alone does not change it.

The bit is new in release 1.4. Earlier releases read bit 1 as 0, whatever
the counters hold, as given below.

=============  ==============================  ==========================
Release        Word counter at ``0xFFFFFFFF``  ``STATUS`` bit 1
=============  ==============================  ==========================
1.0, 1.1       wraps to zero at the next step  reads 0
1.2, 1.3       holds (saturates)               reads 0
1.4 and later  holds (saturates)               ``SATURATED``
=============  ==============================  ==========================

Nothing in the block's registers tells release 1.4 from release 1.3: ``ID``
reads the same, and bit 1 reads 0 on both while no counter is saturated.
Software must therefore take the release from the chip's own revision, and
use ``SATURATED`` only on parts that the revision identifies as release
1.4 or later. On earlier parts a driver finds a saturated counter by
reading the five counters.

8. Ordering of events
=====================

Events of one transfer take effect in acceptance order, and each sees the
result of every earlier one. So a chunk accepted before a close is merged
and then closed, and a chunk accepted after a close returns ``NOT_OPEN``.

An ID may be reopened only when no chunk of its previous use, original or
resent, can still arrive. The engine keeps no generation count, so ensuring
this is the job of the receive pipeline ahead of it. After the ``CLOSED``
status of a transfer is sampled, a resend word of it can still be taken up
to the fourth edge with ``rtx_ready`` high, counting from the status edge,
and never later.
