..
   ==========================================================================
   specification.rst  Design specification of Nepheline-RDV
   ==========================================================================

===========================
Nepheline-RDV specification
===========================

1. Design
=========

1.1 Function
------------

Nepheline-RDV is the rendezvous tracking engine of a 4x400G HPC NIC. Large
gets on the fabric are sprayed across up to eight paths as independent
chunks, and the engine tracks 4,096 open transfers until each one's coverage
closes. Every event (open, chunk, close) is answered by a status word a fixed
number of cycles after it entered, and a transfer that stalls has its first
gap resent on another path. The ports, words, codes and registers are
specified in the interface specification. This document describes how the
block achieves them, together with its floorplan, clocking, power and test.

A distributor on the west edge takes one event per cycle and steers it by
transfer ID to one of eight identical tracker slices. Each slice owns 512
transfers. It holds their records in two 256x128 banks and their metadata in
two 256x32 banks, merges each chunk into its record, and runs a timeout
scanner over its metadata. An egress stage on the east edge gathers the
slices' status words and retransmit requests. An AXI4-Lite register block
holds the configuration and the counters.

A transfer is complete when its contiguous prefix reaches its length. A chunk
that needs more extents than a record holds is dropped and reported, and the
scanner asks for it again later.

1.2 Levels
----------

The design has two sign-off levels, listed below with their sizes from the
first synthesis (section 13). The level, module and instance names are fixed
by the sign-off limits.

==============  ===================================  =====================  =============================================
Level           Instances                            Cells                  Macros
==============  ===================================  =====================  =============================================
``rdv_slice``   8, ``u_slice0`` to ``u_slice7``      8,562 each             2 ``fakeram_256x128``, 2 ``fakeram7_256x32``
``rdv_top``     1                                    3,321 and the slices   the eight slices
==============  ===================================  =====================  =============================================

The slice is one hardened partition, and every instance uses the same GDS,
LEF and Liberty views. The top is timed with the slice views, and also flat
with each slice's netlist and parasitics.

The number of extents per record is the sizing parameter ``EXTENTS``. A
build with 2 or with 3 is allowed, and this design keeps 3, the larger. Fewer
extents mean more dropped chunks and resends, not a lower event rate. The
record layout is the same for both values. The plan's size of 22,000 cells a
slice and 13,000 at the top was an estimate. The synthesized function is
neither padded nor cut to meet it, so the sizes of this document are the
synthesized ones.

1.3 Clocks and modes
--------------------

The block has two clocks, given below for its two speed grades (section
5.6), which share one layout.

=============  ===========  ==================  ==================  ==========  ==========================================
Clock          Port         900 MHz grade       1.0 GHz grade       Scan shift  Source
=============  ===========  ==================  ==================  ==========  ==========================================
``clk``        ``clk``      1.111 ns            1.000 ns            10 ns       core clock of the slices and the top
``clk_axi``    ``clk_axi``  2.222 ns            2.000 ns            10 ns       ``clk`` divided by two outside the block
=============  ===========  ==================  ==================  ==========  ==========================================

The rising edges of ``clk_axi`` coincide with every other rising edge of
``clk``, and the two clocks are timed as one synchronous system. The modes are
``func`` and ``shift``. Setup uncertainty is 35 ps and hold uncertainty 8 ps
in both. Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, each
with 5% OCV. The SRAM views are typical only and carry a 10% derate, so every
figure in this document that rests on an SRAM path is an estimate.

2. Event path
=============

2.1 Stages
----------

An event passes nine registers from the west port to the east port. The edge
column counts ``clk`` edges from the edge ``k`` at which the event is
accepted.

=====  =======  ====================  ===================================================
Stage  Edge     Place                 Register
=====  =======  ====================  ===================================================
1      k        west strip            west port register, head of the two-entry ingress buffer
2      k + 1    west strip            distributor register, event and one-hot slice valid
3      k + 2    slice, spine edge     slice input register
4      k + 3    slice                 SRAM read of the addressed record bank
5      k + 4    slice                 read register, record of the addressed bank
6      k + 5    slice                 merge register, new record and status word
7      k + 6    slice, spine edge     slice output register, zero when idle
8      k + 7    east strip            egress register, OR of the eight slice outputs
9      k + 8    east strip            east port register
=====  =======  ====================  ===================================================

The receiver samples ``sts_valid`` at edge ``k + 9``, so the latency is 9
cycles for every event that meets no contention. The count includes both port
registers and the SRAM read, against the specification's limit of 10. The
spare cycle is kept for a second distribution or gather register, should the
routed spine miss timing. Using it would move the fixed latency to 10, which
changes the interface specification, section 2.3.

The paths from stage 2 to stage 3 and from stage 7 to stage 8 cross the die
in one cycle each (section 5.5). They cannot be pipelined away without the
spare cycle, because the ack generator downstream depends on a fixed latency.

2.2 Distribution and contention
-------------------------------

The head of the ingress buffer is dispatched to its slice at an edge unless
that slice took an event of a different ID at the previous edge. Dispatch is
in order. An event of the same ID as the previous one dispatched to its slice
(a follower) follows it back to back. Once a slice has taken an event, the
event never stalls, so its status latency is fixed.

A waiting head of line holds every event behind it. The wait adds to the
latency of the waiting event and of every event accepted after it until the
buffer empties, as the interface specification gives in section 2.3.
``evt_ready`` is a flop output. It is low while the two entries would be full
after the edge, during a scan slot (section 2.3), while ``rst_n`` is applied
and until the slices have cleared their banks (section 3.6).

The rate follows from the rule. Eight slices addressed in turn take one event
per cycle between them, each slice one every other cycle. At 900 MHz that is
900 million events per second. The 1.6 Tb/s of the four ports in 256-byte
chunks is 781 million chunks per second, so the spread load has 15% margin
for opens and closes. A single transfer takes every cycle, because its events
are all followers. Scan slots (section 2.3) take cycles from this rate. At
the spread load a slice's busy record bank has no free cycle, so while
transfers on that bank stall their resends take slots, and the block then
accepts fewer than one event per cycle (interface specification, section
2.3). That case misses the rate.

2.3 Scan slots
--------------

A slice whose scanner cannot get a record-bank cycle asks for a scan slot by
setting its ``bubble`` flop (section 4.3). The distributor ORs the eight
lines into one sampling flop, so the slot reaches every slice's read stage at
the same fixed offset. The slot first closes the west port for two edges and
then withholds the two matching dispatch edges. The timing, counted from the
edge ``b`` at which the slice sets ``bubble``, is given below.

====================  =================  ====================================================
Edge                  Distributor edge   Action
====================  =================  ====================================================
``b``                                    slice sets ``bubble``, high for one cycle
``b + 1``             ``t``              distributor samples ``bubble``
``b + 3``, ``b + 4``  ``t + 2, t + 3``   ``evt_ready`` low, no event accepted
``b + 4``, ``b + 5``  ``t + 3, t + 4``   nothing dispatched into the distributor register
``b + 5``, ``b + 6``  ``t + 4, t + 5``   slice input register holds no event
``b + 6``, ``b + 7``  ``t + 5, t + 6``   no event read on any record bank
====================  =================  ====================================================

An event accepted at ``t + 1`` or earlier is dispatched by ``t + 2`` unless
it meets contention, and no event is accepted at the next two edges. So an
accepted event that meets no contention is never delayed by a slot, and its
latency stays 9 cycles. An event already waiting through contention also
waits through the withheld edges, which the interface specification, section
2.3, allows.

Two slots are left empty, because a single free edge can fall where a full
write buffer must drain (section 3.4). One slot then serves the drain and the
other the scanner. The protocol and pipeline models, section 4, show that
one slot can starve a pending entry and that two serve every entry with its
first bubble.

3. Slice
========

3.1 Registers
-------------

Inside a slice the event passes the registers below. The edge column counts
from the edge ``s`` at which the slice input register takes the event, so
``s = k + 2``.

=====  ======  ===========================  =================================================
Stage  Edge    Register                     Contents
=====  ======  ===========================  =================================================
3      s       input register               event word
4      s + 1   access register              event fields, chunk end (17 bits), empty-chunk flag
5      s + 2   read register                record of the addressed bank, event fields
5      s + 2   forward register             forwarded record and its select
6      s + 3   merge register               new record, status word, index
7      s + 4   output register              status word, zero when idle
=====  ======  ===========================  =================================================

The bank is ``id[3]`` and the bank address ``id[11:4]``. The SRAM takes its
address at ``s + 1`` from the input register through the bank port select
(section 3.4). The chunk end (``offset + count``) is summed in 17 bits into
the access register, so that the range check cannot wrap and the adder is
off the merge loop. ``rdv_merge`` takes the chunk end and the empty flag
ready-made.

A follower is recognised in the input register, where its ID is compared
with that of the event in the access register. It skips its SRAM read and
merges against the merge register, which holds the previous event's
result at ``s + 3``. This loop from the merge register through the merge and
back is one full cycle. So is the path from the read register through the
merge.

The record macro gives its read data 218 ps after its clock in the
typical-only view, 240 ps with the derate. The read register stands at the
macros' pin edges behind a 2:1 bank select, so this path uses well under
half of the 1,076 ps left after uncertainty. The address must arrive 50 ps
before the edge, 55 ps with the derate, after the bank port select. Both
figures are estimates until an SRAM view with corners is available.

3.2 Forwarding
--------------

An event that reads the bank can find its record newer elsewhere in the
slice. While it is in the access register, its index is compared with the
sources below, and the newest match is copied into the forward register at
``s + 2``. The read register and the forward register load at the same edge,
one edge after the SRAM has taken the address.

* the merge register, which is newer than any buffer entry,
* either write-buffer entry, including one that drains at ``s + 2``.

The select is registered with the copy, so the merge stage chooses among the
read register, the forward register and the merge register without a compare
in its own cycle. No newer result for the index can appear between the
compare and the merge. The event dispatched to the slice one edge earlier
would have to share the index, and the reading event would then be a
follower. An abort's zero record enters the write buffer (section 4.3), so a
later event finds it as a buffer entry.

The scanner's record read is compared with the same sources (section 4.2).
Without that compare, a pending entry that goes ahead of a drain reads a
record whose newer copy still waits in the buffer, and forms its resend from
the old one.

3.3 Merge
---------

The merge is combinational (``rdv_merge``). It compares the chunk bounds
with the prefix and with every extent bound in parallel, 16 bits each, then
selects. The new prefix is one of five candidates, and each candidate is
compared with the length in parallel, so completion does not wait for the new
prefix. The outcome and the error order are those of the interface
specification, sections 3.2 and 4.1. A transfer that is not open reports
prefix 0 for every operation.

Every stored extent slot is either zero or has its start below its end. An
open, a close, an abort and the clear after reset write zero extents. A
chunk is placed only when it is not empty and ends within the length, and a
slot that the prefix frees is filled with zero. The used test of a slot
(start not equal to end) is therefore false only for a zero slot.

The merge loop is the slice's critical path. Its depth, estimated in x1 gates
before synthesis, is given below.

==========================================================  ========
Step                                                        Levels
==========================================================  ========
source select (read, forward or merge register)             2
16-bit compares of chunk bounds with prefix and extents     6
classification and sorted insert of the extents             6
new-prefix select, completion compared in parallel          3
status code and merge register input                        3
total                                                       20
==========================================================  ========

At 1,111 ps less 35 ps of uncertainty, 20 levels leave about 50 ps a level
once the register's own clock-to-output and setup are taken out. SLVT cells
are allowed for 32% of instances. The first synthesis used them for 3.1% of
the slice's instances, and the placed slice has 89 ps of setup slack.

The merge was checked alone against a sequential model, exhaustively over
every record of up to 9 blocks (103,132 cases) and on 2.1 million random
cases, for ``EXTENTS`` of 3 and of 2. No case failed. That unit run is not
part of the project's testbench.

3.4 Write buffer and bank order
-------------------------------

Results are written back through a two-entry write buffer
(``rdv_write_buffer``). A changed record enters the buffer from the merge
register at ``s + 4``. A result for an index that the buffer holds overwrites
that entry, even at an edge at which the entry would drain, and the entry
stays valid. An entry that takes a result at an edge is not drained at that
edge, so a follower chain coalesces into one entry, which drains when the
chain ends or when the bank is free. A hot transfer therefore leaves its bank
to the scanner.

Each record bank has one port. It is given out at every edge in the order
below. When both entries wait for one bank, the older drains first.

========  ==================================================================
Priority  Use of the record-bank port
========  ==================================================================
1         clear after reset (section 3.6)
2         event read
3         drain, when both entries are full or an abort waits at the head
          of the pending list
4         scanner's record read for a pending entry
5         any other drain
========  ==================================================================

Event reads of different transfers on one bank are at least two edges apart,
so a drain waits at most one free edge beyond the scanner's read. A drain ahead
of a waiting abort makes room for its zero record (section 4.3).

3.5 Metadata and activity
-------------------------

Events never read the metadata banks. An open writes
``{1, 0, 0, 0, mask, now}``, a chunk that completes the transfer writes
``{1, 1}`` with every other field zero, and a close writes zero. The write is
sent from the merge register and takes the metadata bank at ``s + 4``.

Each metadata bank has one port, given out in this order:

========  ==================================================================
Priority  Use of the metadata-bank port
========  ==================================================================
1         clear after reset (section 3.6)
2         event write
3         held write (section 4.3)
4         scanner refresh write
5         scanner read of both banks at one address
========  ==================================================================

Progress is kept in 512 activity flip-flops per slice. The merge register
sets a transfer's bit when it loads a ``PROGRESS`` result, and nothing else
sets it. An ``OPENED`` or ``CLOSED`` result clears it, and so do a placed
scanner refresh (section 4.1) and the clear after reset. An abort leaves it
unchanged, because the transfer is no longer open and the next open clears
it. Each slice has its own tick counter of 256 cycles and a 16-bit ``now``,
reset by the core logic reset, so that all slices agree.

3.6 Clear after reset
---------------------

While the core logic reset is held, each slice writes zero to address 0 of
all four of its banks. After release it writes zero to one address per
cycle, and raises ``init_done`` at the 256th edge after release. The same
sequence clears the activity flip-flops. The distributor holds ``evt_ready``
low until all eight ``init_done`` are high, and the scanner does not start
before its slice's clear ends.

The kit's macro models OR each write into the stored word and start unknown,
so they could never be cleared. The project's plain-write models of both
macros stand behind the SRAM wrappers and are named as the macro models for
sign-off.

4. Timeout scanner
==================

4.1 Visits
----------

Each slice has one scanner (``rdv_scanner``). It visits the 256 metadata
addresses in order and reads both metadata banks at one address in one
cycle, together with the two activity bits. A visit runs as below, from the
edge ``t`` at which the banks take the address.

=========  =====================================================================
Edge       Action
=========  =====================================================================
``t``      both banks read, at an edge free of event, held and refresh writes
``t + 1``  metadata words registered, decided in the following cycle
``t + 2``  refresh written if its bank is free, else loaded into the held
           write, else the visit is repeated
``t + 3``  next read at the earliest
=========  =====================================================================

Sweep reads stop while a held write waits. An entry that is not open, or is
complete, is passed over. So is an entry whose index is already in the
pending list, because a second copy would send the same gap twice.

For an open entry whose activity bit is set, the scanner writes ``now`` as
the timestamp and a retry count of 0, and clears the bit when the write is
placed. The refreshes of both entries at one address share one write cycle.
A refresh whose bank is taken goes into the held write, unless the held
write is in use or a grant arrives at that edge. If it cannot, or both
refreshes of the address find their banks taken, the visit is repeated.

An entry whose bit is clear and whose age ``(now - timestamp) mod 2^16`` is
at least ``TIMEOUT`` is stalled, and goes into the pending list. The age
window is registered, so ages are taken against ``now`` of the previous
cycle. A ``TIMEOUT`` of 0 stalls nothing. The sweep moves on at once. A
stalled entry met while the list is full is left for the next sweep. The
list's room is counted before the release of that edge. Of two stalls at one
address, bank 0 is listed first.

The scanner pulses ``sweep_done`` when it passes the last address. With
``CTRL`` bit 0 low, the sweep stops at its address and a visit already
started finishes. Entries already in the list are still fetched and released,
so that a stopped scanner does not hold a request for ever.

4.2 Pending-resend list
-----------------------

The list holds four entries in arrival order. The oldest entry not yet formed
fetches its record, one at a time. If either write-buffer entry holds that
record, the record is taken from the buffer without a bank read. Otherwise it
is read in a scanner cycle of its record bank (section 3.4). An entry whose
transfer has met an event since the visit (section 4.4) is formed at once as
dead, without a read.

The entry takes the first gap of the record and forms its request word. The
gap runs from the prefix to the start of the lowest extent, or to the length
when the record holds no extent, and its count is capped at 255. The path is
the first one searching upward from the entry's path index plus one, wrapping
at 8, whose bit is set both in the transfer's mask and in ``PATH_MASK``. The
path search and the retry comparison are made once, when the entry is
listed. The slice number in the word is the low three ID bits of the slice's
own events.

An entry whose retry count is at least ``RETRY_LIMIT`` forms an abort word
instead. A limit of 0 therefore aborts at the first stall, and a limit lowered
below a count already reached aborts at the next stall. An entry for which no
path is allowed by both masks is also aborted at once, through the normal
abort word. It frees its place in the list, so the transfer cannot stay open
without resends. An abort word carries the transfer's prefix in its prefix
field, with count and path 0.

4.3 Release
-----------

``rtx_req`` is a flop. It is high while the entry that the next grant would
release is formed and not known to be dead. The egress's grant is sampled at
edge ``g``. At that edge a live head entry is released whole. The slice
loads ``rtx_valid`` and ``rtx_data`` with its word, loads the entry's
metadata word into the held write, and for an abort puts a zero record into
the write buffer. The metadata word is written as follows:

* a resend writes timestamp ``now``, retry count plus one and the new path
  index,
* an abort writes a zero metadata word.

The grant is void, with ``rtx_valid`` low and the entry kept for a later
grant, when any of these holds at ``g``:

* the head entry is not formed, or is dead and dropped instead (section 4.4),
* the held write is still waiting and is not written at that edge,
* the entry is an abort and the write buffer has no room for its zero record.

The held write is a one-entry register for one metadata word. It writes its
bank at the first edge without an event write on that bank, ahead of the
scanner. An event metadata write to the same index replaces it, because the
event is newer. So a release never needs the metadata bank at ``g``, where an
event write may already hold it.

The zero record of an abort needs room that no bank cycle pays for. The
entries are counted at ``g`` without that edge's drains, with the merge
register's result included. The zero record may enter when no entry
remains. With one entry left, it may enter only if no result that needs a
new entry can arrive at the next edge, or if an event read takes a bank at
``g``. Otherwise the grant is void. A free entry alone is not enough, because
the next result may need it while an event read holds the bank. While an
abort waits at the head of the list, drains go ahead of the scanner (section
3.4).

If the record fetch of a pending entry is refused at two edges in a row, the
slice sets ``bubble`` for one cycle (section 2.3). The fetch is served at the
slot edges. ``bubble`` is not raised again for 10 cycles, by which time the
slot has passed the read stage.

4.4 Events against the scanner
------------------------------

An event always wins over the scanner on the same transfer. The window of an
entry opens at the scanner's metadata read and covers an event of the same
index in the input, access, read or merge register, and one that has passed
the merge register since the read.

* A stalled entry is not listed if such an event is in the window during the
  visit.
* A listed entry is dropped whole when such an event is in its window at an
  edge at which it is formed at the head of the list. No word leaves and
  nothing is written. The transfer is judged again on a later sweep.
* A refresh with such an event in its window is cancelled, and the activity
  bit stays set.
* An event that reaches the slice after an abort's release finds the zero
  record in the write buffer and sees the transfer as not open.

A release of an index between the metadata read and the decision of a visit
at its address cancels the visit for that entry in the same way, as an
event would. The read took the metadata from before the release's held
write, and the entry left the list at the grant, so the visit would
otherwise list it again and send a second resend or abort word (design
review, V-1).

With these rules, a completion, a close or a reopen that falls between a
scanner read and its write stands. A late chunk in the pipeline at the
moment of an abort drops the abort, rather than merging into the zero record
and leaving a transfer half open. The pipeline model also passes with the
drop window starting at the access register, so the input register stage is
margin.

4.5 Sweep bound
---------------

A visit holds the sweep for three edges at least (section 4.1), so a sweep
takes at least 256 x 3 = 768 cycles. The read needs an edge free of event
writes on both metadata banks. Only opens, completing chunks and closes write
metadata. At the spread load each slice takes an event at most every other
cycle, so at most every other edge carries an event write. The read then
waits one edge at most. The refresh two edges later falls in the same phase
and finds its bank free of event writes. A visit thus takes at most 4 edges, and a sweep
without releases at most 1,024 cycles (1.14 us).

Each release adds its held write, which stops the sweep reads for at most
two edges at this load. A release can also repeat the visit under way when
it takes the bank of that visit's refresh. A slice is granted at most at
every third edge, and a transfer is released at most once a sweep. No bound
with releases has been derived (section 14), so the limit rests on the
measured cases below.

The limit of 2 us (1,800 cycles) applies at the two specified loads: the
spread load, at which each slice takes an event at most every other cycle,
and one hot transfer that takes every cycle. It holds for any number of
stalled transfers at those loads, up to a mass stall in which every open
transfer of every slice is stalled in the same sweep, with ``rtx_ready``
high or toggling. Loads outside the two are not covered.

In the mass stall, bank 0 of every slice holds 256 open transfers that
receive no chunk, so all 2,048 are stalled at the first sweep and again at
each later one until their retry limit. Opens and closes in bank 1 write
metadata at every other cycle in two slices at a time, at one event per
cycle, and the pair changes every 2,100 cycles. The pending lists stay full
and every slice releases at its grant rate. A last phase stalls slice 0
alone, which then releases a word every fourth cycle.

The figures measured so far, against the limit, are given below.

=============================================  =========  =======  ======  ==============================
Case                                           Cycles     Time     Margin  Source
=============================================  =========  =======  ======  ==============================
no event writes, no releases                   768        0.85 us  57%     derived
random traffic                                 about 800  0.89 us  56%     slice-level scratch run
a metadata write at every other cycle          1,052      1.17 us  42%     slice-level scratch run
workload on the top (``SWEEP_MAX``)            779        0.87 us  57%     bench ``+test=workload``
hot transfer on the top (``SWEEP_MAX``)        768        0.85 us  57%     bench ``+test=hot``
saturated bank and failed path                 796        0.88 us  56%     bench ``+test=backpressure``
mass stall, ``rtx_ready`` high                 1,024      1.14 us  43%     bench ``+test=stall``
mass stall, ``rtx_ready`` toggling             1,064      1.18 us  41%     bench ``+test=stall``
mass stall in slice 0 alone                    1,038      1.15 us  42%     bench ``+test=stall``
stalls on the busy bank, spread load           896        1.00 us  50%     ``make rate-bankstall``
stalls on the busy bank, hot transfer          1,015      1.13 us  44%     ``make rate-bankstall``
=============================================  =========  =======  ======  ==============================

The mass stall meets the limit. Its longest sweep exceeds the 1,024 cycles
derived above without releases by 40 cycles, with ``rtx_ready`` toggling.

The hot load writes metadata only at open, completion and close, so its
banks are nearly idle. A load outside the two specified ones can write
metadata at every cycle, such as one ID opened and closed on alternate
cycles, and then starves the sweep, because events go first by design.

The resend rate is a separate bound. Resends leave the block at one per cycle
at most, shared by the eight slices. When more transfers stall at once than
the port can carry, as when a path fails, the sweep still goes on and the
rest are resent on later sweeps.

4.6 ID reuse
------------

The engine keeps no generation count. A chunk of a transfer's previous use
that arrives after the ID is reopened would count as coverage of the new
transfer, and resends make such late duplicates normal. An abort word of the
previous use that is taken after the reopen would report the new transfer
as aborted. An ID is therefore reopened only when no chunk of its previous
use, original or resent, can still arrive, and no resend or abort word of it
can still be taken. This is the receive pipeline's rule, as given in the
interface specification, section 8, with the last edge at which a resend
word can be taken after the ``CLOSED`` status, and the engine cannot check
it. A close
answered ``NOT_OPEN`` means that an abort word is on its way, and the ID
stays unusable until the scheduler has taken it.

4.7 Proofs on a cut of the slice
--------------------------------

The scanner's forward from the write buffer and its dead match are checked
with SBY (``make formal``, ``formal/``) on a cut of the slice. The cut holds
the slice's own scanner, write buffer, bank arbiter and event pipe. Every
slice input, the record and metadata read data and the activity bits are free
at each edge. So are the merge register's record, status code and change flag,
and ``init_done``, which may rise at any edge after reset and then stays high.
Events of different IDs are at least two edges apart, as the distributor
spaces them. Each clock gate is modelled as an enable on its flops. The cut
thus holds every behaviour of the slice. A property proved on it holds on the
slice, and a trace found on it must be replayed on the slice.

The tasks and their results are listed below, on the scanner with the fix
of section 4.4 for releases during a visit. Times are for one core, with
other work running on the machine.

=============================  =====================================================  =========  ======  =======  ==============================
Task                           Property                                               Engine     Depth   Time     Result
=============================  =====================================================  =========  ======  =======  ==============================
``reach_fetch``                no bank read is ever requested (false on purpose)      abc bmc3   30      4 s      trace at edge 8
``dead_miter stuck``           scanner equals its copy with the dead match at 0       abc bmc3   30      6 s      differs at edge 7
``dead_miter same``            scanner equals an unchanged copy                       abc bmc3   12      6 s      no difference
``reach_hit1``                 no live request takes buffer entry 1 (false)           abc bmc3   30      23 min   no trace to edge 27, stopped
``hit0_trace``                 no live request takes buffer entry 0                   abc bmc3   40      23 min   no trace to edge 26, stopped
``hit0_proof``                 the same, unbounded                                    abc pdr    none    23 min   undecided, stopped at frame 9
``entry0_source_bad``          entry 0 is never taken with a zero record (false)      abc bmc3   40      15 min   no trace to edge 27, timed out
=============================  =====================================================  =========  ======  =======  ==============================

A live request is one in ``FETCH_REQUEST`` whose target is not dead.
``make formal`` runs the first three tasks, in about 16 seconds, and fails
on any other outcome than the one listed. With the stuck term forced into
the unchanged copy, ``dead_miter same`` fails at edge 7 as ``dead_miter
stuck`` does. The two miter copies take the same free inputs and start with
zero in the registers that reset does not clear. The other tasks stay in
``formal/scan_forward.sby`` for longer runs.

Before the fix, bmc3 reached buffer entry 1 at edge 14 and entry 0 at edge
18 on the cut. Both traces released an abort at the edge at which a visit
read the released entry's own address. The entry left the list before the
visit decided, so the visit, on metadata read before the release, found it
unlisted and stalled and listed it again. The release's zero record waited
in a buffer entry behind an older entry of the same bank, and the new
entry's fetch took it from there. The same repeat listing occurred on the
slice: the directed simulations ``slice_forward0`` and ``slice_resend0``
sent two abort words, or two resends, for transfer index 80 (design review,
V-1). With the fix both send one. On the fixed scanner no forward is reached
within the depths above, and the unbounded proof is undecided, so the
forward from entry 0 is neither shown nor excluded. The top's bench reaches
the forward from entry 1.

The dead match (``m_index == target_index`` in ``target_dead``) changes the
slice's ports. With the term at 0, a target whose transfer is in the merge
register at the request edge asks for a bank read instead of being formed
dead at once. If that read is refused at the second edge in a row, the slice
raises ``bubble``. The directed run ``formal/slice_dead_twin.sv`` drives the
slice and a copy with the term at 0 alike (two aborts listed at one visit,
the second one's own chunk reaching the merge register at its second
request edge, and a read of its bank one edge before) and sees ``bubble``
differ at cycle 1159. Random twin runs of ``formal/slice_search.sv``, on the
scanner before the fix, found ``bubble`` and ``rtx_req`` differences as well. ``make slice-races`` runs
the twin run and both release races.

4.8 Miter of the gated bank clocks
----------------------------------

Each of the slice's four banks takes its clock through its own clock gate
in its wrapper (``rdv_sram_record``, ``rdv_sram_meta``), enabled by the
bank's ``ce`` and open in shift. A macro does nothing at an edge with ``ce``
low, so the slice must behave at its ports as release 1.4's slice (commit
``0e8e172``), whose banks run on ``clk``. ``make power-miter`` proves this
with SBY and z3 on a miter of the two slices (``formal/power_miter``). The
release's slice units are read from its commit at every run and renamed, so
the run needs the repository's history.

Both slices take the same inputs, and every output port is compared at
every edge. The proof leaves every input free, ``rst_n`` and ``scan_en``
included, and does not space events as the distributor does. It starts at
the first edge with ``init_done`` high, in the state below, without running
the clear. Each register of the current slice starts equal to its twin in
the release's.

======  ========================================================================
Value   Registers
======  ========================================================================
1       ``init_done``
0       ``init_address`` and the activity flip-flops
0       the valid flags of the input, access, read and merge registers, and the
        output register
0       the write buffer's valid flags and ``older``
0       the scanner's visit flags, sweep address, pending list, fetch state,
        held-write valid flag, ``rtx_`` outputs, ``bubble`` and its holdoff
free    every other register, the tick counter, the registered configuration
        and every bank word
======  ========================================================================

Each bank is one array shared by both slices and written from the release
slice's bank port. Each slice keeps the macro's read register on its own
bank clock, gated or not, and toggles a flop at every write that this clock
takes. The two slices' bank ports are compared at every edge (``ce``
always, and ``we``, address and write data while ``ce`` is high), and so
are the read registers and the write toggles. Until the first difference,
which fails an assertion, the shared array holds what two separate arrays
would.

Every clock gate, the banks' included, is modelled as an enable on the flops
behind it, as in section 4.7. This is exact for the kit's latch gate when
its enable is set up before each rising edge of ``clk``, which timing
sign-off checks at every gate. The latch is closed while ``clk`` is high,
and while it is open the gate's AND holds the gated clock low, so the gated
clock rises only at edges before which the enable was high.

Every register of the release slice is paired with the register of the same
name in the current slice, 135 pairs with the banks' read registers and
write toggles, and each pair is asserted equal at every edge. With these
invariants the proof closes by k-induction at depth 2. In the proof and the
planted errors the current slice's logic reads the release slice's
registers, and its own registers feed only their compares. An assertion
first fails at the same edge with or without this substitution, because
until then every pair is equal. Without it z3 must also show the two copies
of the unchanged logic equal, which took 240 s (task ``proof_plain``,
outside CI).

The covers run without the substitution, in functional mode (``scan_en``
low, ``rst_n`` high) and at the smallest ``TIMEOUT`` of 1 tick, from the
same start state. The run fails if any cover is not reached within 12
edges. The covers are given below.

==============  ================================================  ====
Cover           Condition                                         Edge
==============  ================================================  ====
``merge``       a follower in the read register merges against    4
                the merge register
``completion``  a ``COMPLETE`` status word at ``sts_``            5
``forward``     an event's record taken from the merge register   5
                or a buffer entry
``abort``       an abort word at ``rtx_``                         8
``resend``      a resend word at ``rtx_``                         8
==============  ================================================  ====

Three planted errors are applied as patches to copies of ``rtl/``, and each
must fail with a trace from the start state. They are listed below with the
first assertion that fails.

===================  ================================================  ======================================  ====
Planted error        Change                                            First failing assertion                 Edge
===================  ================================================  ======================================  ====
``read_register``    record banks' read register clocked for event     bank 0's read register                  5
                     reads and writes only, so a scanner read is lost
``output_register``  output register's gate enabled by ``m_valid``     ``sts_valid``, ``sts_data``             6
                     alone, so the last word repeats
``write_gate``       metadata banks' gate enabled by ``ce & ~we``,     bank 0's write toggle                   5
                     so writes are lost
===================  ================================================  ======================================  ====

The tasks and their results are listed below, from one run of ``make
power-miter`` on three cores, which took 2 min 45 s. Task times vary with
the load of the machine, and the covers took 113 s in an earlier run. The
script fails on any other outcome, a time-out included.

=====================  =========================================  ===========  =====  ===============================
Task                   Property                                   Mode, depth  Time   Result
=====================  =========================================  ===========  =====  ===============================
``proof``              the two slices equal                       prove, 2     17 s   PASS by k-induction
``cover``              the five covers above                      cover, 12    164 s  all reached
``read_register``      planted error                              bmc, 12      33 s   refuted at edge 5
``output_register``    planted error                              bmc, 12      33 s   refuted at edge 6
``write_gate``         planted error                              bmc, 12      26 s   refuted at edge 5
``proof_plain``        the proof without the substitution         prove, 1     240 s  PASS by k-induction
``cover_unreached``    a cover of ``sweep_done``, which needs     cover, 12    48 s   not reached, the run fails
                       768 edges at least
=====================  =========================================  ===========  =====  ===============================

The last two tasks are run by name (``formal/power_miter/run_proof
proof_plain``). Without the substitution the planted errors also fail, at
the same edges (``output_register`` at the ports ``sts_valid`` and
``sts_data``). A clock-gate wrapper whose test enable is tied low fails
the proof at edge 1 on a base-case trace with ``scan_en`` high.

The miter covers the slice's RTL alone. The top, the netlists, the timing
of the gates' enables and the scan chains, which are stitched after
placement, are left to sign-off.

5. Top level
============

5.1 Units
---------

The top's units and their places are listed below.

======================  ============  ==============================================================
Unit                    Place         Function
======================  ============  ==============================================================
``rdv_ingress``         west strip    west port register and two-entry ingress buffer
``rdv_distributor``     west strip    slice select, distribution rule, scan slots, ``init_done`` gate
``rdv_gather``          spine         OR of the slices' status and retransmit outputs
``rdv_egress``          east strip    egress and east port registers, retransmit grant, ``rtx_`` queue
``rdv_counters``        east strip    event, completion, drop, resend, abort and sweep counters
``rdv_regs``            east strip    core configuration registers and the slice configuration stage
``rdv_axi_slave``       east strip    AXI4-Lite slave in the ``clk_axi`` domain
``rdv_reset_sync``      north         one reset synchronizer per clock domain
``rdv_clock_gate``      everywhere    clock gate wrapper
======================  ============  ==============================================================

SRAMs, clock gates and synchronizers are instantiated only through their
wrappers (``rdv_sram_record``, ``rdv_sram_meta``, ``rdv_clock_gate``,
``rdv_reset_sync``).

5.2 Slice ports
---------------

The ports of ``rdv_slice`` are listed below. Every output is a flop output.

=====================  =====  ======  ===========================================================
Port                   Dir    Width   Function
=====================  =====  ======  ===========================================================
``clk``                in     1       core clock
``rst_n``              in     1       core logic reset, synchronous, active low
``scan_en``            in     1       test enable of the clock gates, scan shift enable
``scan_in``            in     2       scan chain inputs
``scan_out``           out    2       scan chain outputs, tied low until stitched
``evt_valid``          in     1       this slice's bit of the distributor register
``evt_data``           in     48      event word, broadcast to every slice
``sts_valid``          out    1       status word present
``sts_data``           out    32      status word, zero when ``sts_valid`` is low
``rtx_req``            out    1       the next grant would release a live entry
``rtx_grant``          in     1       one-cycle grant from the egress
``rtx_valid``          out    1       released word present, in the cycle after a grant
``rtx_data``           out    40      retransmit request word, zero when ``rtx_valid`` is low
``bubble``             out    1       scan slot request
``init_done``          out    1       clear after reset finished
``sweep_done``         out    1       one-cycle pulse at the end of each sweep
``cfg_scan_enable``    in     1       ``CTRL`` bit 0
``cfg_timeout``        in     16      ``TIMEOUT``
``cfg_path_mask``      in     8       ``PATH_MASK``
``cfg_retry_limit``    in     3       ``RETRY_LIMIT``
=====================  =====  ======  ===========================================================

Inside the slice, ``evt_valid`` and ``evt_data`` are sampled at edge ``s``
and the status word for that event leaves the output register at ``s + 4``.
The ``cfg_*`` inputs are registered at the slice's spine edge.

5.3 Retransmit grant and gather
-------------------------------

The egress registers every slice's ``rtx_req`` once more at the east end of
the spine. It grants round-robin, starting after the slice granted last, and
never grants a slice at the two edges after its grant. Each slice can thus
have one grant in three edges, and three or more requesting slices still
fill one word per cycle. A granted slice drives its word in the cycle after
the grant and zero otherwise. ``rdv_gather`` ORs the eight ``rtx_valid`` and
``rtx_data`` buses, as only one slice is granted per edge, and the egress
captures only words whose ``rtx_valid`` is set.

The ``rtx_`` queue holds 4 words, the port register and a 3-entry skid
buffer. A grant at edge ``e`` puts its word into the queue at ``e + 3``. A
grant is given only while the queue, the capture register and the two
previous grants together leave one of the four places free, so no word is
lost while ``rtx_ready`` is held low.

5.4 Configuration and counters
------------------------------

The AXI slave decodes address bits 11 to 2 and ignores bits 1 and 0. No
register has a writable bit above bit 15, so only ``axi_wdata[15:0]`` and
``axi_wstrb[1:0]`` are kept. The write address and data channels are taken
separately, each with its ready high while idle. A write is accepted at the
edge of the later of the two handshakes, and its response code follows from
the address. The slave's handshake flops take each handshake as the ports
show it, reset gates included.

The configuration registers are in the ``clk`` domain in the east strip and
are reset by the core logic reset. The AXI slave passes each write (address,
data, strobes) to them. Its request flop stays high for two core cycles, so
the core applies the write once, at the first ``clk`` edge after its
acceptance, by detecting the request's rising edge. A write applied twice
would repeat a counter clear and lose a second cycle of counts. The ``cfg_*``
lines reach the slices through one more register stage in the top and one
inside the slice, so a change reaches every scanner decision within 4 ``clk``
cycles.

``rdv_counters`` counts status codes at the east port register and request
words at ``rtx_valid`` and ``rtx_ready`` of the port, in 32-bit counters
that saturate at ``0xFFFFFFFF`` (interface specification, sections 7.1 and
7.2). ``CTRL`` bit 1 clears them at the edge at which the write applies,
together with ``SWEEP_LAST``, ``SWEEP_MAX`` and any sweep result in flight.

Each word counter is built from a low and a high 16-bit half, and each half
is clocked through its own clock gate. A half's register only adds one, or
clears to zero in a clear or reset, and its gate decides when it does
either. The high half is clocked only when the low half wraps, which keeps
the carry off the low half's adder. The gate enables are given below, where
``step`` is the counter's step, ``clear`` is the counter clear and ``&low``
and ``&high`` are true when that half holds all ones. Release 1.1 wrapped
the count to zero, and the saturating enables come with the ECO of section
15.

=====  ======================================  ===============================================
Half   Release 1.1                             Saturating
=====  ======================================  ===============================================
low    ``step | clear | ~rst_n``               ``(step & ~(&low & &high)) | clear | ~rst_n``
high   ``(step & &low) | clear | ~rst_n``      ``(step & &low & ~&high) | clear | ~rst_n``
=====  ======================================  ===============================================

Below ``0xFFFFFFFF`` the two sets of enables are equal, and so is the cycle
behaviour. At ``0xFFFFFFFF`` a step opens neither gate, while a clear or the
reset opens both, so the count holds until one of them. A step in the cycle
of a clear is lost, as before.

Saturation changes the gate enables only, for these reasons:

* The registers' next state (add one, clear to zero) is that of release
  1.1. No register is added or removed, and the scan chains and the clock
  tree keep their cells, places and sinks.
* Holding a half's clock is the one place where both the hold and the step
  of that half are decided, and the increment adders stay as they are.
* An enable is combinational logic ahead of an existing gate. An all-layer
  ECO can add it in free sites without moving a placed cell.

The clock gate has no timing arc from its enable to its output, so the new
path from the count back to the enable forms no combinational loop. The
saturating enables read all 32 bits of their counter, so their cones are
deeper than release 1.1's. The worst enable path starts at the counter
clear, which arrives through a buffer tree from the AXI side. The ECO took
the enables' worst setup slack at SS from +109.3 to +33.6 ps at 1.0 GHz and
from +220.3 to +144.6 ps at 900 MHz, and their hold slack at FF from +42.2
to +47.9 ps (run R28, from the routed and extracted databases).

For each slice the counters measure the cycles between ``sweep_done``
pulses, registered at the east end of the spine. The measurement follows the
scanner enable as staged towards the slices. Pulses while the scanner is
disabled are ignored, and the first pulse after reset or after the scanner
is enabled again only starts the count. Slices ending a sweep at one edge are
taken one per cycle, lowest first. ``SWEEP_LAST`` takes each measured value
and ``SWEEP_MAX`` the largest. Both are 16 bits wide, bits 31 to 16 read 0,
and a length wraps at 65,536 cycles, far above the 2 us limit.

5.5 Cross-die paths and slice port budgets
------------------------------------------

Every slice port is one end of a one-cycle path whose other end is a
register in the west or east strip. All slices share one view, so the
slice's budget for a port must hold for the slice farthest from that port's
strip. The budgets are derived from the delays below, measured by static
timing analysis at SS with a 5% late derate and mean M4 and M6 wire
parasitics, with a BUFx6f repeater every 112 um.

=================================================  ==================
Item                                               Delay
=================================================  ==================
flop clock-to-output into a local buffer           94 ps
one repeated 112 um stage                          79 ps, 0.71 ps/um
560 um run, about the die's width                  about 400 ps
setup of the capturing flop                        about 33 ps
cycle between registers after 35 ps uncertainty    1,076 ps
=================================================  ==================

The budgets are given below. The budget at the slice pin is the input or
output delay that the slice's constraints apply, and the slice keeps the
rest of the 1,076 ps.

========================  ==============================================  ================  ==========  ==========================
Slice ports               Path in the top                                 Top needs         Budget      Slice keeps
========================  ==============================================  ================  ==========  ==========================
``evt_*``, ``cfg_*`` in   distributor or configuration register,          95 + 400 + 40     700 ps      376 ps
                          broadcast to eight slices                       = 535 ps
``rtx_grant`` in          egress grant flop, one wire per slice           about 495 ps      650 ps      426 ps
``rst_n`` in              core reset synchronizer, broadcast              about 535 ps      650 ps      426 ps
every output              400 ps wire, gather OR about 60 ps, egress      500 to 600 ps     750 ps      326 ps, clock to pin
                          logic and 33 ps setup
========================  ==============================================  ================  ==========  ==========================

The slice's outputs come straight from flops. Their measured clock-to-pin
delay is about 125 ps, and 236 ps for ``init_done``, well within the 326 ps
kept. Inputs go straight to a flop, except ``rtx_grant``, which steers the
release logic (section 4.3). Minimum delays are 0. In shift mode every port
is held to 2.5 ns in and out.

The budget's 560 um run is longer than any placed run. The far column centre
lies about 335 um from the inner edge of its strip (section 7.1). The placed
top met setup with 69 ps of slack at SS with ideal clocks and placement
parasitics (section 12).

The budgets above are those of the 900 MHz grade. Section 5.6 gives the
1.0 GHz grade's, and the scan budgets of both grades.

5.6 Speed grades
----------------

The block is sold in two speed grades, built from one layout and signed off
at both. Every other figure of this document holds at both grades.

=========  ==============  ==============  ====================================
Grade      ``clk``         ``clk_axi``     Sign-off levels
=========  ==============  ==============  ====================================
900 MHz    1.111 ns        2.222 ns        ``rdv_slice``, ``rdv_top``
1.0 GHz    1.000 ns        2.000 ns        ``rdv_slice_1ghz``, ``rdv_top_1ghz``
=========  ==============  ==============  ====================================

The grade's periods and the slice's port budgets are set in one place,
``constraints/grades.sdc``, which both levels' functional constraints read.
The layout is synthesized and placed at 1.0 GHz. Function, cycle behaviour,
the 9-cycle latency, outline, pins, the top's port budgets in ps, the cell
list and the SLVT cap are the same at both grades.

**Slice budgets at 1.0 GHz.** A slice path and its top path share
1,000 - 35 = 965 ps. The budget ``B`` at a slice pin must lie between the
top's part ``T`` and 965 ps less the slice's part ``S``. Both parts were
measured on the release 1.0 layout at 1.0 GHz (run R23): ``S = 965 - B -
s_slice`` from the slice's own slack ``s_slice`` at any budget ``B``, and
``T = 965 - S - s_top`` from the top's slack through the same pin on the
slice view, worst over the eight slices. The figures are from the layout
tool's timer at SS (``scripts/path_classes.tcl`` with ``CLASS_SET=ports``).

==========================  ==========  ==========  ==========  ==========  =================
Slice pins                  ``T``       ``S``       Margin      Budget      Slice keeps
==========================  ==========  ==========  ==========  ==========  =================
``evt_*``                   557 ps      222 ps      186 ps      670 ps      295 ps
``cfg_*``                   608 ps      157 ps      200 ps      670 ps      295 ps
``rtx_grant``               347 ps      370 ps      248 ps      530 ps      435 ps
``rst_n``                   470 ps      349 ps      146 ps      530 ps      435 ps
``scan_en``, ``scan_in*``   766 ps      164 ps      35 ps       740 ps      225 ps
``sts_*``                   570 ps      195 ps      200 ps      670 ps      295 ps
``rtx_req/valid/data``      615 ps      184 ps      166 ps      670 ps      295 ps
``bubble``                  536 ps      166 ps      264 ps      670 ps      295 ps
``init_done``               433 ps      237 ps      294 ps      670 ps      295 ps
``sweep_done``              241 ps      174 ps      551 ps      670 ps      295 ps
``scan_out*``               771 ps      174 ps      19 ps       760 ps      205 ps
==========================  ==========  ==========  ==========  ==========  =================

Each class takes one budget near the middle of the range that all its pins
allow, in steps of 10 ps. With the 900 MHz budgets kept, ``rtx_grant``
missed by 45.5 ps, ``rst_n`` by 27.8 ps and ``init_done`` by 10.4 ps at
sign-off, while the top held +276, +142 and +320 ps through the same pins.
The scan ports' ranges are narrow, because their other ends are the top's
scan ports with their 500 ps budget and the far slice lies about 400 um
from them. The table above is the derivation of release 1.1, on the
release 1.0 layout. On release 1.1's own layout (run R26) the top's part
of the ``scan_in`` paths was 756 ps, over its 740 ps budget, although the
sum met the clock (design review, R4-1).

**Scan budgets, release 1.3.** The scan budgets were derived again from
release 1.3's routed layouts, for both grades, since the top's part of a
scan path does not depend on the clock. ``make check-port-budgets`` takes
every class of slice pins at a grade, with the slice's slack ``s_slice``
under its budget ``B`` and the top's slack ``s_top`` through the same pins
on the slice view. The slice's part is ``S = P - 35 - B - s_slice`` and the
top's part ``T = P - 35 - S - s_top``, and the check fails unless
``s_slice`` and ``B - T`` are positive for every class. Over the layouts of
release 1.3's closure the top's part of the ``scan_in`` paths measured 756
to 775 ps, and the slice's part 146 to 186 ps. The slice's part was held
down by repairing the hold of its scan inputs against a minimum input
delay of 12 ps, which removed one hold buffer from the longest path. The
credit holds at the block's pins, because at the top a scan path reaches
a slice through the top's port buffer and wires, which only add hold
slack. Sign-off times the inputs from a minimum of 0. Each budget keeps at least 16 ps over the top's part, the
change seen between releases 1.0 and 1.1, with the rest left to the slice.
The table gives the figures of run R30 at 1.0 GHz, the tighter grade.

==========================  ==========  ==========  ==========  ==============  ================
Slice pins                  ``T``       ``S``       Budget      ``B - T``       ``s_slice``
==========================  ==========  ==========  ==========  ==============  ================
``scan_en``, ``scan_in*``   759.5 ps    146.0 ps    784 ps      +24.5 ps        +35.0 ps
``scan_out*``               745.4 ps    125.6 ps    800 ps      +54.6 ps        +39.4 ps
==========================  ==========  ==========  ==========  ==============  ================

At 900 MHz the same budgets leave the slice +146.0 and +150.4 ps. With the
earlier scan budgets of that grade, 700 ps in and 750 ps out, the first
layout of release 1.3 was 63.3 and 18.8 ps short on the top's side. Every
other class keeps more than 40 ps on each side at both grades (run R30).

**Gap by path class.** The table gives each class's worst setup slack at
SS at 1.0 GHz, on the release 1.0 layout (run R23) and on the layout of the
grade (run R26), from ``scripts/path_classes.tcl``. The slice's classes
are timed alone at the 1.0 GHz budgets above, and the top's on the slice
view. The timer takes clock reconvergence credit.

===========================  ==========  ==========  ==============================================
Class                        R23         R26         What moves it
===========================  ==========  ==========  ==============================================
slice merge registers        -59.6 ps    +74.5 ps    depth and skew of the merge loop; see below
SRAM address and write data  -25.7 ps    +142.0 ps   fan-out of ``m_id`` to four macros' pins
SRAM read                    +182.9 ps   +260.9 ps   macro read time (typical view, 10% derate)
slice clock-gate enables     -21.9 ps    +72.8 ps    write-buffer gates behind ``m_id``
scanner and write buffer     -1.4 ps     +69.0 ps    ``rtx_grant`` into the release logic
slice inputs ``evt_``,       +72.7 ps    +96.4 ps    budget; ``evt_valid`` to the ingress gate
``cfg_``
slice inputs ``rtx_grant``,  +65.2 ps    +72.8 ps    budget; release logic
``rst_n``
slice scan inputs            +61.3 ps    +40.6 ps    budget; hold buffers on ``scan_in``
slice outputs                +57.6 ps    +109.9 ps   budget; ``init_done`` clock to pin
slice scan outputs           +30.6 ps    +89.3 ps    budget
distributor fan-out          +185.7 ps   +249.6 ps   400 um runs to the far column
configuration                +200.1 ps   +227.0 ps   broadcast from the register block
grant and reset to slices    +146.3 ps   +243.5 ps   core synchronizer's broadcast
scan ports to slices         +34.9 ps    +24.7 ps    top scan port budget (500 ps) and 400 um
gather and egress            +165.7 ps   +249.9 ps   spine OR chain into the egress
east ports                   +6.7 ps     +72.8 ps    ``rtx_ready`` into the skid and grant logic
west port                    +91.9 ps    +121.8 ps   gated ``evt_ready``
AXI                          +357.3 ps   +487.1 ps   ``clk_axi`` at 2.0 ns, budget 1,000 ps
counters                     +120.9 ps   +152.6 ps   32-bit increments
top clock-gate enables       +53.2 ps    +103.4 ps   counter and egress port gates
reset bound                  +371.8 ps   +566.9 ps   ``rst_n`` net (section 6.5)
===========================  ==========  ==========  ==============================================

Scan enable is held by case analysis in ``func`` and is timed in ``shift``
at 10 ns, with more than 6 ns to spare at both grades. Flat timing at
1.0 GHz read -59.8 ps on the release 1.0 layout (1,192 failing endpoints,
all in the merge, SRAM address, write-buffer and write-buffer gate classes)
and +35.6 ps on the
layout of run R26.

The merge loop closed without a change to the RTL. On the release 1.0 layout
its worst path at 1.0 GHz ran from ``r_use_read`` through a 64-load select
buffer and 27 more cells to ``m_code[0]``, and the loop's launch clock
arrived 27 ps after its capture clock. Synthesis at the 1.0 GHz clock maps
the loop again: the path from ``r_use_read`` is no longer the worst, and the
worst path into ``m_code[0]`` runs from ``m_record[32]`` through 20 cells,
with launch and capture clocks 30 ps apart. Repair then aims 40 ps past
the clock. It sized cells and moved some to LVT (1,591 LVT cells against
1,430), and the SLVT share of the slice's cells stays at 3.5% (3.3% in
release 1.0), far under the 32% cap (section 11): the SLVT lever, about
0.6 of the RVT delay, is left unused. The merge logic's placement was left
to the placer, and no useful skew is used.

**Minimum period of the slice view.** The slice's Liberty view has no clock
reconvergence credit, so its minimum period at SS is the loop's delay
without it: 1,059.6 ps on release 1.0 and 931.1 ps on the layout of the
grade. The slice is closed with at least 15 ps of its own slack at
1,000 ps, and ``make check-min-period`` checks the view's minimum period
against each grade's clock before the top's sign-off.

6. Resets
=========

6.1 Synchronizers
-----------------

Each clock domain has its own synchronizer (``rdv_reset_sync``), driven by
the domain's own reset alone: ``rst_n`` for the core domain and
``rst_axi_n`` for the AXI domain. At power-up each domain is therefore
reset by its own reset, and both resets must be applied. The signals of
each synchronizer are given below, with edges of the domain's clock counted
from the assertion or release of its reset input.

==================  =========================================  ======================================  ============================================
Signal              Assertion                                  Release                                 Used by
==================  =========================================  ======================================  ============================================
``rst_gate_n``      at once, asynchronous                      at the second edge after the input      AND gate of every ready and valid port
                                                               rises                                   output of the domain
``rst_notice_n``    at the second or third edge, synchronous   at the fourth edge                      core only: the AXI slave's ready flops
``rst_logic_n``     core: at the fourth or fifth edge. AXI:    core: at the sixth edge. AXI: at the    synchronous reset of all other registers
                    at the second or third edge                fourth edge
==================  =========================================  ======================================  ============================================

``rst_gate_n`` comes from two DFFASRHQNx1 stages with an asynchronous reset
and their D chain tied to 1. ``rst_notice_n`` comes from two plain flops
behind them. In the AXI synchronizer ``rst_logic_n`` is that same signal.
In the core synchronizer two more plain flops, the hold stages, follow, and
``rst_logic_n`` is the second of them, so the core logic is reset two
edges after ``rst_notice_n`` falls. That time lets the AXI slave close its
readies first (section 6.2). Both edges of ``rst_logic_n`` are synchronous,
so every register of the domain is reset on the same edge. The logic reset
is synchronous because no ASAP7 scan flop has an asynchronous reset.
Driving synchronously reset flops from an asynchronously asserted signal
would let an assertion near an edge reset some bits of a register one cycle
before the others. A torn ``RETRY_LIMIT`` could then abort a live transfer.
The core's ``rst_logic_n`` is the slices' ``rst_n``. With ``scan_mode``
high, every output is forced to 1 behind the flops.

Every clock gate's enable is forced on while ``rst_logic_n`` is low, so that
gated registers see the reset edges. Data registers that are qualified by a
valid bit have no reset.

6.2 Each reset alone
--------------------

The effect of each reset applied alone is given below.

=================  =============================================================================
Reset              Effect
=================  =============================================================================
``rst_n``          ``evt_ready``, ``sts_valid`` and ``rtx_valid`` fall at once. The pipeline,
                   ingress and ``rtx_`` buffers, write buffers, pending lists, activity bits,
                   configuration and counters are reset. After release every slice clears its
                   banks (section 3.6), and ``evt_ready`` rises when all are done. The AXI
                   slave is not reset. Its outputs change only after ``clk_axi`` edges, a
                   response already presented is held until its handshake, and every accepted
                   request is answered. Its ready outputs close before the
                   core logic is reset and open again only after it has left reset.
``rst_axi_n``      ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
                   ``axi_rvalid`` fall at once and the AXI slave is reset. The configuration and
                   counters are core-domain registers, so they are unchanged, and the event and
                   retransmit traffic goes on.
=================  =============================================================================

The AXI slave's ready flops load ``core_ready & rst_notice_n`` at each
``clk_axi`` edge. ``core_ready`` is a core register that is 0 in reset and
1 from the first edge after the core logic leaves it. With edges of ``clk``
counted from the assertion of ``rst_n``, ``rst_notice_n`` falls at edge 2
(3 after a metastable first stage), and the core registers take their
reset one edge after ``rst_logic_n`` falls, at edge 5 (6). The readies
close at the first ``clk_axi`` edge after ``rst_notice_n`` falls, edge 3 or
4 (4 or 5), which is the last edge at which the slave can accept a request.
That edge is always at least one ``clk`` edge before the core registers are
reset. A read accepted there returns the value at that edge. A write
accepted there is handed to the core at the next ``clk`` edge, and the
reset then returns the register to its reset value. A write whose address
and data are accepted on either side of the reset applies after it.

With edges counted from the release of ``rst_n``, the core registers leave
reset at edge 7, ``core_ready`` is 1 from then on, the readies open at the
first ``clk_axi`` edge after edge 7, and the first request can be accepted
at edge 10 or 11. Every ``axi_`` output is a ``clk_axi`` flop behind the
AXI domain's gate, so it changes only after ``clk_axi`` edges and at the
assertion of ``rst_axi_n``.

6.3 Minimum length
------------------

``rst_n`` must be held low for at least 6 ``clk`` cycles and ``rst_axi_n``
for at least 4 ``clk_axi`` cycles, or 8 ``clk`` cycles. Both lengths follow
from the synchronizers.

The first plain flop can go metastable at the first edge after assertion.
In the AXI synchronizer ``rst_logic_n`` is then low by the third edge, and
every register takes its reset value at the fourth edge at the latest. In
the core synchronizer the hold stages move both to the fifth and sixth
edges. ``rst_gate_n`` rises at the second edge after the reset input rises,
so for an input held ``L`` cycles it rises no earlier than edge ``L + 2``
after assertion. With ``L`` of 2 for ``rst_axi_n``, or 4 for ``rst_n``, the
gate opens at the same edge at which the last port flop is reset, and a
shorter reset could reopen a gate on a flop that still holds its value from
before the reset, for example ``evt_ready``. The required lengths leave
two cycles of margin in each domain.

A ``rst_n`` of any length leaves the AXI slave's state as it is, so its
length sets nothing on the AXI side. The readies are closed from at most
the fifth ``clk`` edge after assertion until after the seventh after
release.

6.4 Ports in reset
------------------

No port accepts a transfer while the logic behind it is in reset. The port
gate covers the time from assertion until the port flops are reset, and the
reset flops themselves cover the time until the logic leaves reset and sets
them. The two overlap for every reset of the minimum length. The AXI
slave, which ``rst_n`` does not reset, closes its readies before the core
logic is reset and keeps them closed until the core logic has left reset
(section 6.2).

The west port's buffer pushes on the ungated ready flop. An event taken
internally after the gate has fallen was never accepted at the port, and the
logic reset flushes it four or five edges later. ``evt_ready`` does not
depend on ``rst_axi_n``.

6.5 Synchronizer placement and the reset net
--------------------------------------------

``rst_n`` enters at the north-west corner, 1.9 um from the die's west edge,
and ``rst_axi_n`` with the AXI pins at the north-east. The pins stay there
at both grades. The placer sets each synchronizer by its loads, and the
layout of run R38 has them as below.

===================  =====================================  ===================================================
Synchronizer         Place                                  Why there
===================  =====================================  ===================================================
``u_core_reset``     spine, x = 392 to 437 um, y = 106.4    ``rst_logic_n`` is every slice's ``rst_n`` pin,
                     to 106.7 um                            on the spine edges, and the strips' synchronous
                                                            reset; ``rst_gate_n`` gates ``evt_ready`` in the
                                                            west strip and ``sts_valid`` and ``rtx_valid`` in
                                                            the east one
``u_axi_reset``      east strip, north-east corner,         beside the AXI slave and the AXI pins, which it
                     x = 463 to 464 um, y = 199 to 200 um   resets
===================  =====================================  ===================================================

The core synchronizer's broadcast keeps +305.8 ps at 1.0 GHz to the
farthest slice's ``rst_n`` pin, and its ``rst_notice_n`` keeps +541.9 ps
into the AXI slave's ready flops. It is not moved toward the reset pin:
that would lengthen the broadcast, timed to the next edge, to shorten an
input path that is only bounded by one period.

The ``rst_n`` net is planned in the layout before any repair
(``flow/reset_net.tcl``). It runs from the pin down the west strip to the
spine's centre line (y = 101.5 um) and along the spine to the core
synchronizer, its only load. Repeaters are BUFx6f RVT buffers at equal
steps of at most 112 um, the repeated stage of section 5.5, placed by query
of the pin, the slices and the synchronizer: four on the 498 um net, held
dont_touch so that repair leaves them. No repeater is SLVT, since the path
is bounded by one period, 1,000 ps at 1.0 GHz, and arrives at 305.4 ps at
SS in run R38. The router has no per-net layer range, so the layers are its
own.

==========================  ==================================  =====================
Layout                      ``rst_n`` to the farthest flop      At SS
==========================  ==================================  =====================
release 1.0                 30 repair buffers, most of them     626 ps
                            SLVT
grade netlist, unplanned    17 repair buffers, 16 of them       526 ps
                            SLVT
grade netlist, planned      6 planned BUFx6f RVT repeaters,     446 ps
(run R26)                   trunk and branch to the AXI
                            synchronizer
core synchronizer alone     4 planned BUFx6f RVT repeaters      305 ps
(run R38)
==========================  ==================================  =====================

The bound is a ``set_max_delay`` of one ``clk`` period from the port,
without clock latency, in the top's functional constraints, so it tightens
from 1,111 to 1,000 ps at 1.0 GHz.

7. Floorplan
============

7.1 Outline
-----------

The slices stand in two rows of four with a spine channel between the rows.
``u_slice0`` to ``u_slice3`` form the north row (R0) from west to east, and
``u_slice4`` to ``u_slice7`` the south row, mirrored about the x axis (MX),
with ``u_slice(k+4)`` under ``u_slice(k)``. Every slice thus has its pins on
its spine edge. The spine carries the event broadcast, the status and
retransmit OR buses, the ``bubble`` lines, the configuration and the slices'
scan chains. The west strip holds the ingress and the distributor, and the
east strip holds the egress, the counters and the register block. The top
routes over the slices only on M7, which is vertical, so every west-to-east
signal runs in the spine.

The outline as placed is derived below. The slice's height is set by its
record banks, which stand upright with their pin edges facing the slice
centre, and its area by the 54% utilization. The die's height is two slices
and the spine, and its width follows from the 2.4:1 ratio, which leaves the
strips at the width that their north pin fields need.

===============================  ================================================  =====================
Item                             Derivation                                        Result
===============================  ================================================  =====================
record banks (LEF outline)       2 x 16.72 x 84.00 um                              2,809 um2
metadata banks (LEF outline)     2 x 8.36 x 42.00 um                               702 um2
standard cells, slice            synthesis, scan flops at their swapped size       1,389 um2
slice core area                  (1,389 + 3,511) / (0.54 - taps)                   about 9,215 um2
slice core                       area / height, height over 88 um                  99.792 x 92.340 um
slice die                        core and its margin                               101.520 x 94.500 um
slice utilization                after detailed placement, target 54%              54.3%
column channel                                                                     9.984 um
spine                                                                              11.88 um
top core height                  2 x 94.500 + 11.88                                200.880 um
top die height                   core and its margin                               203.040 um
top die width                    2.4 x 203.040, on the 0.432 um grid               487.296 um
strips                           (485.568 - 4 x 101.520 - 3 x 9.984) / 2           24.768 um
top die area                     487.296 x 203.040                                 98,940 um2
aspect ratio                     487.296 / 203.040                                 2.40:1
===============================  ================================================  =====================

The strips must be at least 22 um wide. The east strip takes 108 pins on its
north edge (``clk_axi``, ``rst_axi_n`` and the 106 AXI pins), on every
fourth M5 track of 48 nm, which needs 20.7 um, and the west strip takes 41.
The top's own cells take about 830 um2 after repair, so the strips hold them
at low density along the spine. The earlier outline of 562.464 x 234.360 um
(131,819 um2, runs R5 to R15) padded the strips to 91.7 um each to reach
the ratio with upright 86.8 x 110.2 um slices.

In die coordinates the column centres lie at x = 76.4, 187.9, 299.4 and
410.9 um, symmetric about the die centre at 243.6 um. The far column centre
is about 385 um along the spine from the inner edge of the strip that
serves it, plus a few micrometres to the spine edge, within the 560 um run
that the port budgets of section 5.5 allow for.

7.2 Slice
---------

The macros are placed as below, in the slice's own frame with its spine edge
to the south. Each macro has all its pins on M4 along one long edge.

==============================  ==============================================  ===========  ======================
Macro                           Place                                           Orientation  Pins face
==============================  ==============================================  ===========  ======================
record bank 0                   flush with the west edge, at the north          MY           east, the slice centre
record bank 1                   flush with the east edge, at the north          R0           west, the slice centre
metadata bank 0                 north half, 10 um inboard of record bank 0      MY           east, the slice centre
metadata bank 1                 north half, 10 um inboard of record bank 1      R0           west, the slice centre
==============================  ==============================================  ===========  ======================

Soft placement blockages of 3 um lie before every SRAM pin edge and over
the two 10 um channels. The record banks are 84 um tall, which leaves a band
of 8.3 um along the spine edge under them. The logic lies between the
record banks' pin edges, 66.2 um apart: the merge datapath and the
metadata paths in the north half between the metadata banks, and the
input, output and retransmit logic towards the spine edge. The merge loop
between the two record banks' pin edges is the slice's critical path
(+53.0 ps at SS on the routed slice, run R16). The macros block only M1 to
M4, so routes cross them on M5 and M6.

7.3 Pins and spine
------------------

The slice has 163 signal pins, all on its spine edge on M5. From west to
east they are placed in this order: ``evt_valid``, ``evt_data``, ``rst_n``,
``cfg_*``, ``scan_en``, ``scan_in[0]`` and ``scan_out[0]``, ``clk`` at the
centre, ``scan_in[1]`` and ``scan_out[1]``, ``init_done``, ``sweep_done``,
``bubble``, ``rtx_*`` and ``sts_*``. They take the middle 62% of the
101.5 um edge, between the record banks, where the logic lies. Spread over
90% of the edge, they drew the logic towards the corners: the slice lost
28 ps of setup and the top's global route doubled its overflow. On vertical
M5 at a 48 nm pitch the 62.9 um pin field has about 1,300 tracks, so the
pins take an eighth of them.

The top's pins are placed by group. The ``evt_*`` pins lie on the west edge
around the spine, and the ``sts_*`` and ``rtx_*`` pins on the east edge
around the spine. On the north edge, ``rst_n`` and ``scan_*`` lie over the
west strip, ``clk_axi``, ``rst_axi_n`` and ``axi_*`` over the east strip, and
``clk`` at the centre.

About 232 wires run the length of the spine: 56 for the event broadcast, 33
for the status bus, 41 for the retransmit bus, 16 for requests and grants,
8 each for ``bubble``, ``init_done`` and ``sweep_done``, 28 for the
configuration, 32 for the slices' scan chains and 2 for ``scan_en`` and the
core reset. The 11.88 um spine has 247 M4 tracks at 48 nm and 185 M6 tracks
at 64 nm, 432 in all, so the long wires take 54% of them. The rest serves the
OR gates, repeaters and local wiring.

The status and retransmit OR is a chain from the west column to the east
strip. At each column an OR3 joins the north slice ``k``, the south slice
``k+4`` and the value from the west, so each bus crosses any point of the
spine once. The chain's nets are kept through synthesis. A balanced OR tree
of the eight slices, as synthesis builds it from a plain OR, had all its
inputs run to a few gates near the die centre: in the first routed top 278
of the 504 nets that crossed the spine at the centre were such inputs,
the global route ended 29,116 tracks over the derated capacity, and the
detailed router took ten nets over the north edge of the die, where they
broke the slew limit. With the chain the same global route ends 15 tracks
over (run R10).

8. Clocking
===========

The ``clk`` pin is on the north edge at the die's centre. Its tree drops on
M7 to the spine and branches symmetrically to the eight slice clock pins,
which sit at the centre of each slice's spine edge. The column centres are
symmetric about the die centre (55.8 um and 167.3 um either side), so every
branch has the same length. The branches along the spine are 111 um long,
so the tree is buffered every 60 um at most with a 30 ps slew target,
which keeps the trunk's buffer inputs under the 60 ps limit once routed. The top's own registers in the two strips are
balanced to the slices' internal clock latency, taken from the slice
Liberty.

``clk_axi`` enters on the north edge above the east strip. Its tree is
balanced to ``clk`` there, because the two domains exchange data
synchronously in the east strip. A chain of buffers at its root adds the
difference. It is sized on placement estimates, which read the ``clk``
tree at the crossing registers 19 ps later than extraction at SS and 10 ps
later at FF (run R16), so the chain aims at the estimate less that excess.
On the routed top ``clk_axi`` reaches its crossing registers 0.5 ps after
``clk`` at SS and 4.4 ps before it at FF (``make check-clock-balance``,
limit 10 ps, run R16).

9. Power
========

Each slice has its own grid, with rails on M1 and M2, straps on M5 and M6,
and its supply pins on M6. The top's grid has straps on M7, M8 and M9 and
its supply pins on M9. It joins each slice's M6 pins through M7. The via
arrays use cut pitches of 0.078 um from M6 to M7 and 0.114 um from M8 to
M9. In the strips and the spine the top's cell rows have their own rails,
joined to the straps through via stacks.

The static IR drop limit of 3% is shared between the levels, since their
drops add: 1% inside a slice and 2% at the top. The figures assumed for IR
are given below.

=====================================  ===============================
Load                                   Power at full rate
=====================================  ===============================
``fakeram_256x128``                    3.0 mW each
``fakeram7_256x32``                    1.2 mW each
SRAMs of one slice                     8.4 mW
logic of one slice                     about 7 mW
=====================================  ===============================

As placed, the record banks of neighbouring slices face each other across a
column channel, with the metadata banks 10 um inboard of them. The four banks
of such a pair of half-slices draw 8.4 mW in about 80 x 84 um, about
1.25 W/mm2 before the logic.

Power enters at bumps with 16 um pads. Each rail has its bumps on a lattice
of 48 um by 50 um. The four bump rows lie 25 um and 75 um either side of
the die's centre line, so every point of a slice is within 27 um of a row.
VSS columns stand on the die's centre and every 48 um from it, and VDD
columns halfway between, so the two rails alternate every 24 um along a
row. A column or row whose pad would come within 12 um of the die edge is
left out. On the 487.296 x 203.040 um die this gives 40 VDD and 36 VSS
bumps. Each bump feeds its rail's M9 straps at every crossing with its M8
straps under the pad, not at one point, to keep the top's drop within its
share over the SRAM columns. ``make power-sources`` writes these points
into the top's sign-off configuration from the routed grid. On the routed
top of run R16 the drop is 1.59% on VSS and 1.58% on VDD, and 0.11% inside
a slice (run R18).

10. Test
========

Scan is full, with 19 chains, each in one clock domain.

=========  ========================================  ===========
Chains     Registers                                 Clock
=========  ========================================  ===========
0 to 15    slice ``k`` holds ``2k`` and ``2k+1``     ``clk``
16, 17     top ``clk`` registers                     ``clk``
18         top ``clk_axi`` registers                 ``clk_axi``
=========  ========================================  ===========

Slice ``k`` takes ``scan_in[2k+1:2k]`` of the top, and the top's
``scan_out[15:0]`` are wired to the slices' ``scan_out``. The slices'
outputs and ``scan_out[18:16]`` are tied low in the RTL until the chains are
stitched. The shift clock is 100 MHz, and every port is held to 2.5 ns in
and out in shift mode.

Clock gates are ICGs whose test enable is ``scan_en``, so every gated
register shifts. ``scan_en`` gets its own buffer tree. ``scan_mode`` is
static in each mode and held by case analysis. It forces both reset
synchronizers out of reset. The four DFFASRHQNx1 stages and the plain
synchronizer flops stay out of the chains, and so do the spare flops of
section 16, whose clock, ``SE``, ``SI`` and ``D`` are tied low.

11. Cell list
=============

The fab's approved list removes every cell below x1 drive strength (names
with ``xp``) and every SLVT flop, latch and clock gate. Tie, tap, filler and
decap cells are exempt. SLVT cells are at most 32% of instances at each
level. The restricted view is built from the installed kit at build time and
only removes cells, so the kit's decks apply unchanged. It is the only
library that synthesis, placement, repair, clock tree and sign-off see.
Every netlist and routed database must hold no instance outside the list,
clock tree and repair buffers included. The RTL instantiates only
ICGx1_ASAP7_75t_R and DFFASRHQNx1_ASAP7_75t_R, both on the list. The
spare cells of section 16 are RVT cells of at least x1 from the list, with
the exempt tie cell, and count in the SLVT share.

The list removes the kit's hold buffers and smallest inverters, so area,
clock power and hold fixing cost more. Hold buffers must stay under 10% of
cell area. Hold fixing on the SRAM paths is estimated at about 3% of cell
area. The flops on the list have only a QN output, and about 1,200 of the
slice's cells are inverters that restore the polarity.

12. Margins
===========

The main sizes and margins derived above are summarized here. Figures that
rest on the typical-only SRAM model are marked as estimates.

=====================================  ======================  ======================  =========================
Item                                   Figure                  Limit or capacity       Section
=====================================  ======================  ======================  =========================
latency, west to east port             9 cycles                10 cycles               2.1
event rate, spread load                900 M events/s          781 M chunks/s          2.2
slice utilization, placed              54.3%                   54% target              7.1
slice spine-edge pins                  163                     about 1,300 M5 tracks   7.3
spine long wires                       232                     432 M4 and M6 tracks    7.3
slice inputs, top's part               at most 535 ps          650 to 700 ps budget    5.5
slice outputs, clock to pin            125 ps, 236 ps worst    326 ps kept             5.5
SRAM read to read register (estimate)  240 ps with 10% derate  1,076 ps                3.1
SRAM address setup (estimate)          55 ps with 10% derate   within 1,076 ps         3.1
merge loop                             about 20 levels         about 50 ps a level     3.3
setup slack, placed, SS                +89 ps slice, +69 ps    0                       3.3, 5.5
                                       top
sweep, measured                        1,052 cycles, 1.17 us   2 us                    4.5
IR drop                                1% slice, 2% top        3%                      9
=====================================  ======================  ======================  =========================

The placed slack was measured with ideal clocks and placement parasitics,
and the total negative slack was 0 at both levels.

13. Sizes from synthesis
========================

The table below holds the plan's estimates and the figures of the first
synthesis (restricted view, SS) and the first placement.

==================================  ======================  =======================================
Item                                Plan estimate           First synthesis and placement
==================================  ======================  =======================================
``EXTENTS``                         3                       3
cells per slice                     22,000                  8,562 and 4 macros
flip-flops per slice                                        1,934
slice standard-cell area            3,800 um2               1,241 um2
slice macro area                    3,511 um2 (LEF)         3,440 um2 (Liberty)
SLVT share of the slice                                     3.1%
cells at the top                    13,000                  3,321 and the 8 slices
flip-flops at the top                                       1,117
top standard-cell area                                      523 um2
SLVT share of the top                                       0.4%
slice outline and utilization       120 x 112 um, 54%       101.520 x 94.500 um, 54.3%
die outline                         560 x 236 um            487.296 x 203.040 um
longest scan chain                                          967 flops, every slice chain
hold buffer area share                                      3.16% slice, 4.63% top
==================================  ======================  =======================================

The outline rows come from the layout of commit ``acb0349`` (run R21's
record), and the last row from its routed levels (2.92% and 3.05% on the
earlier outline, run R13). The chained spine OR (section 7.3) took the top to 3,421 cells.

14. Open points
===============

The points below remain open. Each gives what would settle it. The
former point 4, the top's part of the scan paths over the slice's
``scan_in`` budget, was settled in release 1.3 by scan budgets derived
again (section 5.6).

=====  ======================================================================  ========
Point  Subject and what would settle it                                        Section
=====  ======================================================================  ========
1      A derived sweep bound that includes releases. The held write of each    4.5
       release stops sweep reads. The mass stall of ``+test=stall``, with
       every bank-0 transfer of every slice or of one slice stalled under a
       metadata write at every other cycle, measured 1,064 cycles at most,
       within the limit. No bound covers every order of releases and event
       writes. Settled by a derived bound.
2      The SRAM read and address-setup figures rest on typical-only views.     3.1
       Settled by an SRAM view with corners.
3      The forward from buffer entry 0 is neither reached nor excluded on      4.7
       the fixed scanner. Settled by a slice run that reaches it, or by a
       proof on a tighter cut.
4      One event per cycle at the spread load while transfers stall on the     2.2
       busy record bank. Each resend then takes a scan slot of two cycles
       from the whole block. Settled by a free bank cycle for every resend,
       from a second bank port or a write buffer that merges the writes of
       one transfer, which changes the slice's architecture.
=====  ======================================================================  ========

15. Saturating counters
=======================

The five word counters saturate at ``0xFFFFFFFF`` instead of wrapping to
zero, and hold there until a counter clear or reset (section 5.4). At
1.0 GHz and one event a cycle, ``EVENTS`` wrapped after 4.3 s, which is
shorter than the driver's statistics poll, and a wrapped count reads as a
small one. Release 1.2 made the change as the functional ECO ``eco1`` on
release 1.1's routed top: a patch of ``rdv_counters`` applied to a copy of
the RTL and one scripted layout stage, which its own commit (``d2e5daa``)
still rebuilds. In release 1.3 the change is part of the RTL: the two
clock-gate enables of each counter in ``rtl/rdv_counters.v`` are the ECO's.
The low half steps when its step is set and the count is not all ones. The
high half steps when its step is set, the low half is all ones and the high
half is not. No register is added, and the cycle behaviour below the top
value, the clear rule and the read rule (interface specification, section
7.2) are those of release 1.1.

15.1 Tests
----------

The sign-off bench never reaches the top value, which takes 2^32 events, so
it is not the test of this function. Saturation is tested by a formal proof
and a directed simulation of ``rtl/``, and the equivalence and RTL checks
of sign-off carry the result to the netlists.

``make saturation-proof`` proves the cases below on ``rdv_counters`` with
its clock gates, in every counter, by induction and by a separate proof of
each counter (``formal/saturation``). Any other outcome of a task, a
time-out or an undecided engine included, fails the target.

=============================  ==================  ==============
Count before the edge          At the edge         Count after
=============================  ==================  ==============
``n`` below ``0xFFFFFFFF``     step                ``n + 1``
``0x0000FFFF``                 step                ``0x00010000``
``0xFFFEFFFF``                 step                ``0xFFFF0000``
``0xFFFFFFFE``                 step                ``0xFFFFFFFF``
``0xFFFFFFFF``                 step                ``0xFFFFFFFF``
any                            clear, with a step  0
any                            reset               0
=============================  ==================  ==============

``make saturation-directed`` simulates the top's RTL outside the sign-off
bench (``tb/rdv_saturation_tb.sv``). It presets each counter three times,
below the low half's wrap, below the high half's step at ``0xFFFEFFFF`` and
below the top value, because those values lie 65,535 steps apart and each
step of ``RESENDS`` or ``ABORTS`` needs a timeout. From each preset it counts
into saturation with events and timeouts, and reads every value over AXI.
The run includes a counter clear with a step in the same cycle. Every
counter shares one generate body of the RTL, so ``EVENTS`` alone also walks
a zero through all 32 bits: from ``0xFFFFFFFF`` with bit ``k`` cleared, one
step must read one more.

``tests/check_saturation_mutants`` plants six mutants of the enable logic
in copies of ``rdv_counters.v``, and the proof and the directed run must
each fail on every one. All three run in CI.

15.2 Mutants of the sign-off bench
----------------------------------

The sign-off mutation check draws its mutants from the whole RTL, and a
mutant in the terms that stop a counter at the top value ("count is not
all ones", "high half is not all ones") differs from the RTL only after
2^32 steps, which the sign-off bench cannot reach (design review, S-2).
Such a survivor is listed here with the proof and the directed run, which
kill it. The draw of the top's sign-off, with its default seed, holds no
mutant in those terms: its two mutants of ``rdv_counters`` (the sweep
stamp's gate and ``cycle_now``) were caught, and its three survivors are
those of releases 1.0 to 1.2 (``start0[9]`` in the merge, ``buffer_hit0``
and the dead-entry match in the scanner). It scored 93.3% on all logic
against a bar of 85% and 95% on control logic against 70%.

Two further draws, with seeds 1 and 2, were run to test the premise. Each
drew one mutant in the counters' enables (the high gate's enable term of
counter 2 held at 1, and ``rst_n`` held at 0 in counter 2's low-gate
enable), and the bench caught both. Planted by hand in copies of the RTL,
both also failed the proof (``top_hold`` and ``idle_hold``) and the
directed run. Those two draws scored 73.3% and 83.3% on all logic, under
the 85% bar, with survivors in the scanner, the activity bits, the merge,
the reset synchronizer and ``length_valid`` of the counters, so the
mutation score of the top depends on the draw.

16. Spare cells
===============

Both levels carry spare cells, so that a fix after masks can be
metal-only: the same cells in the same places, fill too, and new wiring on
the metal layers. Spares are placed in clusters of the cells below, all
RVT cells of at least x1 from the approved list, with the exempt tie cell.

==========  =========================  =====  ==================================
Name        Cell                       Count  Use
==========  =========================  =====  ==================================
``inv``     ``INVx2_ASAP7_75t_R``      2      inversion, a small repeater
``buf``     ``BUFx4f_ASAP7_75t_R``     2      repeater, delay for hold
``nand``    ``NAND2x1_ASAP7_75t_R``    2      two-input logic
``nor``     ``NOR2x1_ASAP7_75t_R``     2      two-input logic
``and``     ``AND2x2_ASAP7_75t_R``     1      gating a term
``or``      ``OR2x2_ASAP7_75t_R``      1      adding a term
``aoi``     ``AOI22x1_ASAP7_75t_R``    1      two-way select
``oai``     ``OAI22x1_ASAP7_75t_R``    1      two-way select
``xor``     ``XOR2x1_ASAP7_75t_R``     1      polarity, compare
``flop``    ``SDFHx1_ASAP7_75t_R``     1      a state bit
``tie``     ``TIELOx1_ASAP7_75t_R``    1      ties every input of the cluster
==========  =========================  =====  ==================================

A cluster takes two rows of 3.456 um and 1.75 um2. Every input of the
cluster, the flop's clock, ``SE``, ``SI`` and ``D`` included, is on the
cluster's tie net, and every output is left open. The gates, the tie cell
and the tie net are dont_touch. The flop is not, because a dont_touch flop
stops the tree builder; with its clock tied low it is on no clock tree and
in no scan chain. Cluster ``NN`` holds the instances ``spare_NN_inv0``,
``spare_NN_inv1``, ``spare_NN_buf0`` and so on to ``spare_NN_tie0``, on the
net ``spare_NN_lo``. Spares are not in the synthesized netlist, and the
equivalence and RTL checks see them as logic that drives nothing.

16.1 Placement
--------------

The layout stage ``flow/spares.tcl`` places the clusters after global
placement and the scan stitching, before detailed placement and the clock
tree. It queries the placement rows for free runs of sites, clear of the
fixed cells, of every macro with its halo and of every placement blockage,
and puts each cluster on the nearest two-row run to its centre, on the
site grid. Clusters are FIRM, so the detailed placer moves logic off them
and later legalization leaves them in place.

In a slice the centres lie on a grid of 33.3 um by 33 um whose first row
lies in the band under the record banks at the spine edge, which gives
nine clusters. Where a centre falls on a macro or a blockage the cluster
takes the nearest free run, so two clusters stand below the metadata
banks. At the top the centres lie along the spine, ten of them at 48.6 um.
Both levels then add one cluster beside the register farthest from every
cluster, for as long as that register is more than 25 um away. A register
that global placement left over a slice is taken at the nearest point of a
row, where the detailed placer will put it. In release 1.3 this added five
clusters at the top, beside the AXI slave (two), the AXI reset synchronizer
in the channel between the third and fourth columns, the counters in the
east strip and the ingress, and none in the slice.

16.2 Figures
------------

The project's spare report (``make spare-report``, ``scripts/spare_report.py``)
reads each routed level and fails unless every cluster is complete, on its
tie net and unconnected at its outputs, the cluster count is as expected,
and every register lies within the level's limit of a spare of each kind.
Distances run from centre to centre. The limit is 25 um in the slice, half
the diagonal of its grid and half a cluster's width, and 28 um at the top,
the reach of 25 um with 3 um for half a cluster and the moves of detailed
placement. The figures of release 1.6's layout (run R38) are given below,
with those of release 1.5's top (run R36) in brackets where they differ.
The slice is release 1.5's. The top adds clusters until every register is
within reach, so its count follows its placement.

===================================  ====================  ==========================
Item                                 ``rdv_slice``         ``rdv_top``
===================================  ====================  ==========================
clusters                             9                     14
spare cells                          135                   210
spare area                           15.75 um2             24.49 um2
share of the level's cell area       1.00%                 2.60% (2.64%)
registers measured                   1,936                 1,119 (1,117)
largest distance, over the kinds     22.11 to 22.59 um     24.41 to 24.81 um
                                                           (24.23 to 24.84 um)
95th percentile, over the kinds      18.20 to 18.55 um     22.44 to 22.83 um
                                                           (21.86 to 22.30 um)
routed utilization, spares counted   55.9%                 not judged
===================================  ====================  ==========================

The slice's routed utilization of 55.9% is within its band of 54% plus or
minus 2 points with 0.1 point to spare (release 1.1: 55.6%). The nine
clusters take 0.17 points of it.

16.3 Metal-only fixes
---------------------

A fix that uses a spare moves its inputs from the tie net to the nets it
needs and wires its output, on the metal layers alone. A gate whose input
stays unused keeps it on the tie net. The flop's clock is taken from a
nearby leaf net of its clock tree, and its ``SE`` from the nearest
``scan_en`` buffer, and its ``SI`` and output are put into the nearest
chain, so that it shifts like every other register. A fix is signed off
with a frozen table that keeps ``base_layers`` against the released
layout. The ECO of section 17 is such a fix.

17. Metal-only ECO eco2
=======================

This section describes release 1.4. Release 1.5 holds the change in
``rtl/`` and is a new layout (section 18), and release 1.4 is built from
its own commit.

Release 1.4 adds one status bit, ``STATUS`` bit 1 (``SATURATED``), which
reads 1 while any of the five word counters holds ``0xFFFFFFFF``
(interface specification, section 7.3). One read then tells a driver
whether a count has stopped. The change is the ECO ``eco2``, made on
release 1.3's masks with the metal and via layers alone. Bit 0 and the
other 30 bits of ``STATUS``, every other register, the ports, pins, pin
order, outline, slices, rates, the 9-cycle latency, the port budgets and
the limits of both grades are those of release 1.3.

17.1 Frozen design and patch
----------------------------

Release 1.3 (commit ``a5063a6``) is the frozen design. Its RTL,
constraints, layout scripts and sign-off configurations stay as they are,
and ``make`` rebuilds its routed databases byte for byte. The change is
held as a patch (``eco/eco2.patch``), which ``make eco2-rtl`` applies to a
copy of the RTL in the build folder. The build fails if the patch no
longer applies. It changes the three modules below.

=================  ===============  ==============================================================
Module             Instance         Change
=================  ===============  ==============================================================
``rdv_counters``   ``u_counters``   new output ``saturated``, the OR of the five counters'
                                    all-ones terms
``rdv_axi_slave``  ``u_axi_slave``  new input ``reg_saturated``, bit 1 of the ``STATUS`` read value
``rdv_top``        --               the wire ``counters_saturated`` between the two instances
=================  ===============  ==============================================================

The register block of section 5.1 is two modules. ``rdv_regs`` holds the
core-domain configuration, and ``rdv_axi_slave`` is the AXI4-Lite slave,
which holds the read multiplexer. ``u_counters`` and ``u_axi_slave`` are
both instances of ``rdv_top``, so the new wire crosses no other module
(design review, M-4). ``make eco2-synth`` synthesizes the patched RTL with
the top's frozen synthesis script and settings.

17.2 Logic
----------

Each word counter already forms two terms for its clock-gate enables
(section 5.4). ``&low`` is true when its low half holds all ones, and
``&high`` when its high half does. Their AND is true only at
``0xFFFFFFFF``. The new logic is given below, where ``k`` runs over the
counters from ``EVENTS`` (0) to ``ABORTS`` (4).

==================  ============================================  ======================================
Signal              Function                                      Place
==================  ============================================  ======================================
``at_top[k]``       ``&low[k] & &high[k]``                        each counter of ``u_counters``
``saturated``       OR of ``at_top[0]`` to ``at_top[4]``          ``u_counters``
STATUS select       ``axi_araddr[11:2] == 2``                     read multiplexer of ``u_axi_slave``
read-data bit 1     bit 1 of release 1.3's multiplexer OR         D input of ``read_data[1]``
                    (STATUS select AND ``saturated``)
==================  ============================================  ======================================

The select decodes word 2 of the read address alone, so only a
``STATUS`` read carries the bit. Release 1.3's multiplexer gives 0 in
bit 1 for ``STATUS``, so the OR ahead of the read-data register gives the
patched value there and leaves every other address and every other bit as
they were.

The read-data register is clocked by ``clk_axi`` and loads at the edge at
which the read is accepted, from counter flops clocked by ``clk``. The new
path therefore crosses from ``clk`` to ``clk_axi`` in one core period, as
the existing counter reads do, and is timed with them.

17.3 Spare cells of the change
------------------------------

The ECO stage starts from release 1.3's routed top and changes the cone of
one output, the D input of ``read_data[1]``. The cone is taken from the
synthesized netlist of the patched RTL and matched by exact function over
the registers and ports that both netlists share. A base net that has a
needed function is reused: each counter's two all-ones terms, and the
STATUS select where a net of the routed top has it. The rest of the cone
is mapped onto named spare cells (section 16) of the top's nearest
clusters. The counters and the AXI slave lie in the east strip, where
release 1.3 placed clusters beside both (section 16.1).

Release 1.3's routed netlist has a net for every needed term, most of them
in complement. Each counter's "low half not all ones" and "high half not
all ones" terms drive its clock-gate enables, and the ``STATUS`` select
comes from the read multiplexer's decode. The high half of ``DROPS`` is the
exception. Synthesis split it into bytes, so its two byte terms serve
instead. A base net that takes a new load is routed again whole, so only
nets whose wiring stays within M5 are used. The select's complement runs up
to M7 and is left alone. The term of the low half of ``DROPS`` is the end
of the incrementer's ripple carry, the latest of them, so it enters the
mapping two gates from the register. The table below gives the mapping
onto the spare kinds, eleven gates in all. It takes both ``OAI22``, both
``AND2`` and both ``OR2`` cells of two clusters.

====  ==========  ==================================================  ======================================
Gate  Spare kind  Inputs                                              Output
====  ==========  ==================================================  ======================================
1     ``oai``     complements of both halves' terms, counters 0, 1    counter 0 or 1 at the top
2     ``oai``     complements of both halves' terms, counters 3, 4    counter 3 or 4 at the top
3     ``nor``     gates 1 and 2                                       none of counters 0, 1, 3, 4 at the top
4     ``inv``     gate 3                                              one of them at the top
5     ``and``     STATUS select, gate 4                               select AND one of them at the top
6     ``or``      bit 1 of release 1.3's multiplexer, gate 5          base bit OR gate 5
7     ``and``     STATUS select, ``DROPS`` high bits 7 to 0 all ones  select AND the lower byte
8     ``inv``     ``DROPS`` high bits 15 to 8 not all ones            upper byte all ones
9     ``nand``    gates 7 and 8                                       not (select AND high half all ones)
10    ``nor``     gate 9, ``DROPS`` low half not all ones             select AND ``DROPS`` at the top
11    ``or``      gates 6 and 10                                      D input of ``read_data[1]``
====  ==========  ==================================================  ======================================

The stage's patch script (``eco/eco2_patch.py``) finds each input net by
its exact function, tries every assignment of the gates to the clusters
within 40 um of their inputs, and keeps the one with the least wire, the
late nets of ``DROPS`` counted four times over. Before it writes the patch
it proves that the patched D input has exactly the function of the
synthesized patched netlist. It writes the spares that it used, each with
its cluster and place, to a list, which the project's spare report reads
(section 16.2). The feasibility listing, the gates' clusters and the
timing of the new path are given in the run record.

17.4 Metal-only rules
---------------------

The stage keeps every cell and the fill, so that release 1.3's base layers
are used unchanged. Its rules are these:

* The spares used lose their dont_touch, and no other cell does, because
  the router refuses to change a pin of a dont_touch instance (design
  review, M-3).
* Each input that a spare uses leaves its cluster's tie net. An input left
  unused stays on it.
* Only the changed nets are routed. Every cell, the fill and all other
  wiring are held.
* No cell is added, removed, moved or resized, and no repair that would
  do so runs.
* A failing path is fixed by another choice of spares or nets, and a hold
  miss by a spare buffer.

The changed nets are routed on M2 to M5 in a session of their own, in
which every other routed net is held as fixed shapes, and their wiring is
then spliced into the patched layout. A check in the splice requires every
other line of the layout to equal release 1.3's. The base nets that take a
new load are routed again whole, and some of them ran on M4 and M5 before,
so the change needs M1 to M5 and the vias between them. Every layer from
V5 up is held whole.

The spare report then checks the routed ECO top against the stage's list:
every used spare is connected, every other spare is complete and on its
tie net, and the distances from the registers are measured over the spares
that remain.

17.5 Tests
----------

The sign-off bench never brings a counter to its top value, so it reads
``SATURATED`` as 0 and is not the test of this change. The change is
tested by two proofs and a directed simulation of the patched RTL, and the
equivalence and RTL checks of sign-off carry the result to the ECO
netlist.

The two proofs are given below. Any other outcome of a proof, a time-out
or an undecided engine included, fails.

=============  =================================================================
Proof          Property
=============  =================================================================
status bit     bit 1 of a ``STATUS`` read equals the OR of the five counters at
               ``0xFFFFFFFF`` at the edge at which the read is accepted
miter          every other read, at every other address and in every other
               bit of ``STATUS``, equals that of release 1.3's read path from
               the same state
=============  =================================================================

The status bit proof must be refuted on release 1.3's RTL, where bit 1
reads 0. The miter closes the gap of a test that reads ``STATUS`` alone,
which a patch that sets bit 1 of every read would pass (design review,
M-1). Each proof has a cover task that reaches a changed ``STATUS`` read,
which stays unreached on release 1.3. ``make eco2-proof`` runs the four
tasks (``eco/formal``), and ``ECO2_RTL_DIR=rtl`` runs them on release
1.3's RTL.

The directed simulation runs the patched top's RTL outside the sign-off
bench. It presets each counter in turn at the values below, counts into
saturation with events and timeouts, and reads every register before and
after. A preset with one half all ones must read ``SATURATED`` as 0,
because a term that looks at one half alone reads it as 1 there (design
review, M-2).

==========================  ==================  ==================
Preset                      All-ones half       ``SATURATED``
==========================  ==================  ==================
``0xFFFEFFFF``              low                 0
``0xFFFF0000``              high                0
just below ``0xFFFFFFFF``   high                0, then 1
==========================  ==================  ==================

The run then clears the counters, and reads again in the first cycle in
which a read is accepted after ``rst_n`` alone, after ``rst_axi_n`` alone
and after both end. Bit 1 must read 1 after ``rst_axi_n`` alone while a
counter is saturated, and 0 after a clear or ``rst_n``. ``make
eco2-directed`` runs it (``eco/tb/rdv_eco2_tb.sv``), and fails on release
1.3's RTL.

The mutants below are planted in copies of the patched RTL by
``tests/check_eco2_mutants``, ten in all. On each one a proof must be
refuted with a named assertion, and the directed run must fail with its
failure line.

==========================  ==============================================================
Mutant                      Change
==========================  ==============================================================
counter left out            one counter's term is missing from the OR
low half only               a counter's term is ``&low`` alone
high half only              a counter's term is ``&high`` alone
address select dropped      the term is ORed into bit 1 of every read
address select widened      the select ignores an address bit, so another address
                            carries the term as well
bit moved                   the term is read in another bit of ``STATUS``
term inverted               bit 1 reads the complement of ``saturated``
==========================  ==============================================================

The sign-off mutation check draws its mutants from the whole patched RTL.
Because the bench never saturates a counter, a mutant drawn in the new
term can survive it, and such a mutant would be listed here with the
proofs and the directed run that kill it. The draw of runs R32 and R33,
at the default seed, holds none in the new term: its 30 mutants score
93.3% on all logic and 95% on control, with release 1.3's three
survivors.

In release 1.5 the change stands in ``rtl/`` itself, and the tests above
run there under new names, in CI and among sign-off's project checks.
``make status-proof`` runs the four proof tasks (``formal/status``), and
``formal/status/release_rtl`` writes release 1.3's ``rdv_counters``,
``rdv_axi_slave`` and ``rdv_clock_gate`` for the miter from commit
``a5063a6`` at each run. ``make status-directed`` runs the directed
simulation (``tb/rdv_status_tb.sv``), and ``STATUS_RTL`` names another
copy of the RTL for both targets. ``tests/check_status_mutants`` plants
the ten mutants in copies of ``rtl/``, and requires release 1.3's RTL from
the same commit to fail the status bit proof, the miter's cover task and
the directed run.

17.6 Sign-off
-------------

The ECO top is signed off at both grades, in the configurations below.
Each includes a locked limits file of its own name, which includes the
released top's limits of its grade unchanged.

=======================  =========  ======================================
Configuration            Grade      Limits
=======================  =========  ======================================
``rdv_top_eco2``         900 MHz    those of ``rdv_top``, unchanged
``rdv_top_eco2_1ghz``    1.0 GHz    those of ``rdv_top_1ghz``, unchanged
=======================  =========  ======================================

Each configuration holds a frozen table whose start is release 1.3's
routed top. It keeps the ports, pins, pin order, outline and clock tree,
and the base layers, which are the same cells in the same places, fill
too. Every metal and via layer that the change does not need is held
whole. The ECO's own goals on the frozen check's figures are set in the
configuration before its first run, not in the locked files: 0 cells
added, removed, moved and resized, and at most 29 nets rerouted, the 26
that the patch changes and three for a spare buffer on the new path,
should hold need one. The
equivalence check compares the ECO netlist with the netlist of ``make
eco2-synth``, and the RTL check compares it with the patched RTL, both
register by register.

Release 1.4 is signed off in four configurations: release 1.3's slice
configurations, ``rdv_slice`` and ``rdv_slice_1ghz``, unchanged, and the
two of the ECO top above.

18. Power recovery
==================

Release 1.5 is a new base layout of both levels that takes less power at
both grades, with the function of release 1.4 and every limit of release
1.4. ``STATUS`` bit 1 now stands in ``rtl/`` (section 17.5). The banks'
clocks run only in the cycles that enable a bank. Power is measured by
sign-off at TT on the final netlist with extracted parasitics, on the
workload run of the testbench (``+test=workload``), at each grade's
period. The top's figure holds each slice at its own run's power.

18.1 Breakdown
--------------

The power of release 1.4 splits as follows (run R35, from the power checks
of release run R34). Sign-off counts each bank at its Liberty power, which
the macro's view charges at every clock edge whatever ``ce_in`` is, and
adds the limits' fixed figure of the bank (3.0 and 1.2 mW, 3.34 and
1.34 mW at 1.0 GHz).

================================  ==========  ==========
Part                              900 MHz     1.0 GHz
================================  ==========  ==========
banks, fixed figures (32)         67.20 mW    74.88 mW
banks, clock pins                 77.65 mW    86.27 mW
banks, leakage                    4.12 mW     4.12 mW
standard cells of the slices      8.85 mW     9.82 mW
standard cells of the top         2.40 mW     2.66 mW
block                             160.23 mW   177.76 mW
================================  ==========  ==========

All standard cells of the block take 11.25 mW at 900 MHz, with 0.12 mW of
leakage, so the goals of 144.2 mW and 159.98 mW, 16.03 and 17.78 mW lower,
can be reached only through the banks' clock pins. 87.2% of the slice's
registers and 72.6% of the top's were behind clock gates already, among
them every stage of the slice pipeline from stage 4 to stage 7.

18.2 Bank clock gates
---------------------

Each bank wrapper (``rdv_sram_record``, ``rdv_sram_meta``) clocks its
macro through a clock gate (``rdv_clock_gate``) whose enable is the bank's
own ``ce`` from the bank arbiter (section 3.4), and whose test enable is
``scan_en``. The enables are listed below with their duty in the workload
run of release 1.4.

==================  ============================================================  ===========
Bank                Enable (``ce``)                                               Duty
==================  ============================================================  ===========
``u_rec_bank0/1``   clear, event read, write-buffer drain, scanner fetch          8.8%, 11.8%
``u_meta_bank0/1``  clear, sweep read, event write, held write, refresh            35.0%, 35.4%
==================  ============================================================  ===========

A bank does nothing at a clock edge with ``ce`` low: it writes nothing and
holds its read data, in the macro's view and in the plain-write models
(section 3.6). The gate therefore changes no value at the slice's ports,
and the slice miter proof of section 4.8 shows it. In shift the gates are
open and the banks are clocked as in release 1.4. The gates take their
enables from each slice's own arbiter, so no enable crosses the spine
(design review, P-2), and no register of the pipeline gains or loses a
gate (P-1, P-3).

The tree builder balances the banks' clock pins through the gates with
the registers. ``make check-bank-gates`` times each gate on the routed
slice at SS and FF: its gating check, the paths from the bank's read data
and those to the bank's inputs, and the bank's clock arrival against the
mean over the slice's registers. On the layout of run R36 at 1.0 GHz, the
least slack of each is given below.

==============================  ============  ============
Item                            SS, setup     FF, hold
==============================  ============  ============
gating check                    +228.7 ps     +113.5 ps
bank read paths                 +272.7 ps     +173.2 ps
bank input paths                +122.4 ps     +15.1 ps
bank clock against registers    +6.4 to       +3.6 to
                                +9.0 ps       +6.2 ps
==============================  ============  ============

18.3 Clock-gating plan
----------------------

Every register that must read zero when idle keeps loading, or is gated
only on "valid in or valid out" (design review, P-1): every valid bit, the
slice output register (stage 7, gated on ``m_valid | sts_valid | ~rst_n``)
and the retransmit data. The top's stages 2, 8 and 9 and the slice input
register (stage 3) are not gated (P-2). The merge loop's registers keep
release 1.4's gates (``u_r_gate``, ``u_read_gate``, ``u_forward_gate``,
``u_m_gate``), so the loop's clocks part where they did in release 1.4.
No gate was added in the loop, and the rule of a single shared gate for
the loop (P-3) is therefore not built. At placement (SS, 1.0 GHz, ideal
clocks) the loop's worst path, ``u_pipe.r_use_forward`` to
``u_pipe.m_record[39]``, kept +103.6 ps, and +71.1 ps on the routed slice
with its clock tree, in the flow's reports of run R36.

The slice has 39 gates (35 of release 1.4 and the four bank gates) and the
top 30. Every gate is an ICG cell in ``rdv_clock_gate``, which the layout
may size up, with ``scan_en`` on its test enable, and every register stays
on a scan chain.
Sign-off's slack check times every gating check in both modes and at every
corner.

18.4 Power at TT
----------------

The power of release 1.5 at TT on the workload run is given below against
release 1.4 (runs R34 and R36). The goals are those of the top's limits at
each grade.

==================================  ==========  ==========  ==========  ==========
Figure                              900 MHz,    900 MHz,    1.0 GHz,    1.0 GHz,
                                    1.4         1.5         1.4         1.5
==================================  ==========  ==========  ==========  ==========
slice                               19.73 mW    12.22 mW    21.89 mW    13.54 mW
banks' clock pins, one slice        9.71 mW     2.23 mW     10.78 mW    2.47 mW
standard cells, one slice           1.11 mW     1.07 mW     1.23 mW     1.19 mW
standard cells of the top           2.40 mW     2.28 mW     2.66 mW     2.53 mW
block                               160.23 mW   100.00 mW   177.76 mW   110.86 mW
goal                                --          144.2 mW    --          159.98 mW
==================================  ==========  ==========  ==========  ==========

The saving, 60.2 mW at 900 MHz and 66.9 mW at 1.0 GHz, is what the banks'
views charge for clock edges in cycles that enable no bank. The views are
typical only, and they give no figure for a cycle with ``ce_in`` low, so
the saving on silicon depends on the production memory's own clock and
enable power. The fixed figures of the limits, 67.2 mW and 74.9 mW for the
32 banks, are counted unchanged.

Three further levers were sized from the breakdown and not taken: gating
more registers (the slice's pipeline stages 4 to 7 are gated already, and
its ungated registers draw under 0.1 mW), a slower threshold flavor for
cells with slack (all cell leakage is 0.12 mW, design review P-5), and
fewer hold buffers (0.33 mW in all). Each is under 1% of the goal's
margin.
