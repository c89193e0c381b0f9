..
   ==========================================================================
   design_review.rst  Design review findings of Nepheline-RDV
   ==========================================================================

============================
Nepheline-RDV design review
============================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through
it. A first review gave findings DR-1 to DR-10, and a second review of the
fixed plan gave cases R2-1 to R2-6. The protocol and pipeline models then
gave four more rules, entered as MC-3, MC-4, MC-5 and MC-7 under the names
of their counterexamples. Each row gives the failing case, its severity, the
fix now in the specification or the reason for none, and the runs that
exercise it. Sections cited are those of the specification unless another
document is named.

The runs are those of the top testbench (``+test=NAME``), the four-state
reset check ``scripts/reset_xcheck``, and the model checks of ``make model``
listed in the protocol and pipeline models, section 1. This table names the
runs and records no results. A case that no run exercises yet is marked
"not covered yet".

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 27 23

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - The kit's macro models OR each write into the stored word and start
       unknown. The clear after reset stores X, so the first scanner read
       makes ``bubble``, ``evt_ready`` and ``rtx_req`` unknown, and a close
       can never zero a record.
     - high
     - Plain-write models of both macros behind the SRAM wrappers, named as
       the macro models for sign-off (section 3.6).
     - ``scripts/reset_xcheck``, no unknown control output after
       minimum-length resets. ``+test=reset``, traffic after every reset.
       ``+test=records``, a chunk after a close returns ``NOT_OPEN``.
   * - DR-2
     - In one slice, X, Y and X arrive two cycles apart. The first X result
       drains after the second X has read the bank but before it merges, so
       the second X merges against the old record and the first chunk is
       lost.
     - high
     - The index is compared in the access stage with the merge register
       and both buffer entries, one draining at that edge included, and
       the newest match is copied into the forward register. A result for a
       buffered index overwrites its entry, which is not drained at that
       edge (sections 3.2 and 3.4).
     - ``+test=forward``, X, Y, X at spacings 2, 3 and 4 with eight drain
       positions, one or two banks, with and without a follower, and again
       with the scanner reading records. ``pipeline_no_forward``.
   * - DR-3
     - A failed path stalls every open transfer in one sweep while the east
       port carries one request a cycle. With one bank saturated, each
       stalled entry waited about 32 cycles for a record cycle, and 40 of
       them pushed the sweep past 2 us.
     - high
     - Visits never wait for a record cycle. Stalled entries go to a
       four-entry pending list served in free cycles or through a scan
       slot, and an entry met with the list full waits for the next sweep.
       Sweep bound and resend rate are specified apart (section 4.5). The
       bound with many releases is still open (section 14, point 1).
     - ``+test=backpressure``, ``rtx_ready`` held low, a saturated bank
       with stalled entries, and a failed path under 288 transfers, each
       with ``SWEEP_MAX`` checked against 2 us. ``+test=workload``,
       ``SWEEP_MAX`` figure.
   * - DR-4
     - The scanner reads a transfer at its retry limit, and before the
       abort is released a late chunk completes it, or it is closed and
       reopened. The metadata write was dropped but the abort still left,
       so status and retransmit disagreed or a new transfer was killed.
     - high
     - Request word and writes are released together or dropped together.
       An event of the index in the entry's window from the scanner's read
       on drops the entry (section 4.4).
     - ``+test=race``, pending resends and aborts against completion, close
       and reopen, and events aimed at predicted releases.
       ``pipeline_abort_window``.
   * - DR-5
     - A hot transfer sends a chunk every cycle. Every follower result
       drained in the next cycle, so the bank was written every cycle, the
       scanner never got it, and its hold cost the hot transfer slots and
       latency.
     - high
     - Bank order of event read, drain when both entries are full, scanner,
       other drain. An entry that takes a result is not drained at that
       edge, so follower results coalesce (section 3.4).
     - ``+test=hot``, a chunk every cycle with six stalled entries in the
       hot bank, each resent three times and aborted, at full rate and
       9-cycle latency.
   * - DR-6
     - An abort zeroed only the metadata word. A later chunk of that ID
       found a record with a length, was handled as open, and could
       complete a transfer that the scanner no longer visits.
     - medium
     - The abort also writes a zero record through the write buffer, where
       later events find it, under the same drop rule (section 4.3).
     - ``+test=retry``, a chunk, an open and a close after an abort.
       ``+test=race``, status after aborts checked against the reference
       model.
   * - DR-7
     - With a synchronous reset alone, ``evt_ready`` falls only at the
       third edge after ``rst_n``, so up to three events are accepted in
       reset and never answered. ``rst_axi_n`` leaves ``axi_rvalid`` and
       ``axi_bvalid`` high in the same way.
     - medium
     - Each synchronizer asserts asynchronously and gates every ready and
       valid port output of its own domain. The logic reset stays
       synchronous (section 6). ``rst_n`` does not reach the AXI port
       (section 7 below).
     - ``+test=reset``, no port active while ``rst_n`` is low, each reset
       alone and both together in mid-traffic, and a reset at every cycle
       of a register write and read. ``scripts/reset_xcheck``.
   * - DR-8
     - X in slice 0 and Z in slice 1 alternate every cycle. A one-cycle hold
       from slice 0 lands on a Z cycle and withholds nothing, and with a
       32-cycle retry every later hold lands the same way, so the stalled
       entry is never served.
     - medium
     - The slice's ``bubble`` makes the distributor withhold two dispatch
       edges from every slice, reaching every read stage at a fixed offset
       (section 2.3).
     - ``+test=backpressure``, slice 0 transfers on even cycles and slice 1
       on odd cycles, with stalled entries in slice 0's bank.
       ``pipeline_one_slot``.
   * - DR-9
     - A slice with one resend is granted, and granted again in the next
       cycle because its request still shows high. It then drives zeros,
       and the egress sends a resend of transfer 0 at offset 0 on path 0.
     - medium
     - A data-valid bit on the slice's retransmit port, capture of valid
       words only, and no grant to a slice at the two edges after its
       grant (section 5.3).
     - ``+test=retry``, isolated resends checked word by word. The port
       monitor of every run also fails on one slice's words at two
       consecutive edges and on ``rtx_data`` set while ``rtx_valid`` is
       low.
   * - DR-10
     - Facing banks of neighbouring slices draw 8.4 mW in a small area. Fed
       at one point per bump on a 50 um pitch, the drop scales to about
       3.0% against the top's 2% share.
     - medium
     - Bumps on a 50 um pitch per rail with rows over the SRAM columns,
       each feeding the M9 straps at every crossing under its pad
       (section 9).
     - The top's sign-off IR check on the routed layout, fed at the bumps'
       strap crossings: 1.45% on VSS and 1.08% on VDD (run R12), within the
       2% share. The drop at placement was not analysed.
   * - R2-1
     - The scanner reads an open transfer with its activity bit set. Its
       last chunk then writes ``{open, complete}``, and the refresh writes
       back the old word, so the transfer is incomplete again. A close
       would be undone, and a reopen would get the old path mask.
     - high
     - A refresh is cancelled, and the bit left set, when an event of the
       index is in its window between the scanner's read and the write
       (section 4.4).
     - ``+test=race``, 1,024 transfers with a completion, close or reopen
       at random places against refresh visits. ``+test=window``, events
       at each edge around a refresh, the edges just outside the window
       included. ``pipeline_refresh``.
   * - R2-2
     - An abort is pending when a late chunk reads the record with no
       forward match. The abort is released while the chunk merges, and the
       chunk's result overwrites the zero record, leaving an open record
       under zero metadata that the scanner skips.
     - high
     - A pending resend or abort is dropped when an event of its index is
       anywhere from the input register to the merge register, or has
       passed it since the scanner's read (section 4.4).
     - ``+test=race``, rounds with ``RETRY_LIMIT`` of 0 that release aborts
       while chunks of the same transfers arrive. ``+test=window``, events
       at each edge around a predicted release. ``pipeline_abort_window``.
   * - R2-3
     - One bank is read at every other cycle, and a leftover entry keeps the
       write buffer full at each free cycle. A one-slot bubble that lands
       on a free cycle gains nothing, and with an even retry delay every
       retry lands there. Taking the slot regardless loses a result.
     - high
     - Each bubble leaves two consecutive empty slots. A drain goes ahead of
       the scanner only when both entries are full, so one slot serves the
       drain and the other the scanner (sections 2.3 and 3.4).
     - ``pipeline_one_slot``. ``+test=backpressure``, saturated bank in one
       traffic phase. The other phase at the top is not covered yet.
   * - R2-4
     - ``rst_axi_n`` alone falls near a ``clk_axi`` edge. Its asynchronous
       assertion reaches synchronously reset configuration bits inside
       their setup window, so a retry limit can read 000 for a few cycles
       and abort a stalled transfer.
     - medium
     - The logic reset asserts and releases on clock edges through two more
       flops, with only the port gates asynchronous. The configuration is in
       the core domain and ``rst_axi_n`` does not reset it (section 6.1).
     - ``+test=reset``, ``rst_axi_n`` alone in mid-traffic and at every
       cycle of a register write and read, configuration read back after.
       The near-edge tear itself cannot show in RTL simulation, and a
       structural check that only synchronizer outputs reach reset logic is
       not covered yet.
   * - R2-5
     - Transfer 5 is resent on path 2, completed, closed and reopened. Its
       delayed original chunk then arrives on path 1 and counts as coverage
       of the new transfer, which can complete without those blocks.
     - medium
     - None in the engine, which keeps no generation count. The receive
       pipeline reopens an ID only when no chunk of its previous use can
       still arrive (section 4.6).
     - ``transfer_late_chunk``. The testbench's workload reopens an ID only
       when no chunk or resend of its previous use is outstanding.
   * - R2-6
     - Four transfers in one slice were opened with mask 0x04 when path 2
       is taken out of ``PATH_MASK``. No path is allowed, so waiting fills
       the list, discarding never ages the transfer, and sending names a
       disabled path.
     - medium
     - A stalled transfer with no allowed path is aborted at once through
       the normal abort word, which frees its list entry (section 4.2).
     - ``+test=retry``, four transfers of one slice with mask 0x04 aborted
       without a resend once path 2 leaves ``PATH_MASK``, and a fifth
       transfer of the slice still resent three times and aborted.
   * - MC-3
     - A pending entry goes ahead of a drain and reads its record from the
       bank while the newest copy still waits in the write buffer. With
       ``TIMEOUT`` of 1 tick, an entry reopened just before a tick boundary
       stalls at once and its resend is formed from the previous use's
       record.
     - high
     - The scanner's record read takes a buffered record from the buffer,
       and an entry whose index is in the merge register is dead (sections
       3.2 and 4.2).
     - ``pipeline_scan_forward``. Not covered at the top: no run of the
       testbench was seen to take a record from the write buffer. On a cut of
       the slice the forward from entry 0 is reached only after a release
       met by its own visit (specification, section 4.7, ``hit0_trace``),
       and it has not been seen on the slice. The mutation check's survivor
       ``buffer_hit0`` stuck at 0 stands for this gap.
   * - MC-4
     - The release wrote its metadata word at the grant edge, which an event
       write on the same bank may already hold, so two writes met at one
       edge.
     - high
     - The release loads its metadata word into the held write, which takes
       the first edge without an event write on its bank. An event write of
       the same index replaces it, and a grant that finds the held write
       still waiting is void (section 4.3). The model voids the grant at
       the event write instead.
     - ``pipeline_grant_meta``. ``+test=race``, events aimed at predicted
       releases.
   * - MC-5
     - An abort's zero record is one more write-buffer insert that no bank
       cycle pays for. It overflowed a full buffer, or took the entry that
       the next merge result needed while an event read held the bank.
     - high
     - The zero record enters only when no entry remains, or when one
       remains and no new-entry result can arrive at the next edge or an
       event read takes a bank at the grant edge. Otherwise the grant is
       void, and a waiting abort puts drains ahead of the scanner
       (sections 3.4 and 4.3).
     - ``pipeline_grant_buffer``, ``pipeline_grant_free_entry``.
       ``+test=race`` releases aborts under traffic, but a directed
       full-buffer case at the top is not covered yet.
   * - MC-7
     - An abort word of a transfer's previous use is taken after the ID has
       been reopened, and reports the new transfer as aborted.
     - medium
     - None in the engine. The reuse rule extends to retransmit words, so an
       ID is reopened only when no resend or abort word of its previous use
       can still be taken. A close answered ``NOT_OPEN`` means that an abort
       word is on its way (section 4.6).
     - ``transfer_late_abort``. ``+test=race`` reopens an aborted ID only
       after its abort word has been taken.

A review of the signed-off layout of run R13 gave the cases below, L-1 to
L-6. Each row gives the finding, its severity, the fix and the run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 27 23

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - L-1
     - The 2.4:1 outline was reached by padding the strips to 91.7 um each,
       a third of the die, for 824 um2 of cells. The die was 131,819 um2
       against the 100,000 um2 outline goal.
     - high
     - Slices of 101.1 x 94.5 um with the record banks upright, strips of
       25.6 um set by the ratio and at least the 22 um that the north pin
       fields need (section 7.1).
     - Run R16: 487.296 x 203.040 um, 98,940 um2, 54.6% slice utilization
       placed. No whole sign-off has run on this outline yet.
   * - L-2
     - ``clk_axi`` reached its registers 25 ps after ``clk`` at SS, since
       its delay chain was sized on placement estimates. That spends most
       of the 35 ps uncertainty on the crossing paths.
     - medium
     - The chain aims at the estimate less its measured excess over
       extraction at the crossing registers (section 8).
       ``make check-clock-balance`` measures the routed top at SS and at FF,
       one corner a session, and fails beyond 10 ps.
     - Run R16: +0.5 ps at SS and -4.4 ps at FF. Sized as in R13, the
       chain read +22.9 ps and +8.1 ps on R16's first layout.
   * - L-3
     - The bump rule of R13 (rows every 50 um about the centre line,
       columns at half the slice pitch) leaves a 203 um die with three rows
       and columns 56 um apart. Scaled on current per bump, the top's VSS
       drop rises from 1.45% to about 3.3%.
     - high
     - Four rows 25 um and 75 um either side of the centre line, each
       rail's columns 48 um apart (section 9).
     - The top's sign-off IR check on run R16, routed: 1.59% on VSS and
       1.58% on VDD, within the 2% share. The drop at placement was not
       analysed.
   * - L-4
     - The scanner's forward from the write buffer (``buffer_hit0``, MC-3)
       was never reached by a run, and the claim that it cannot fire was
       not proved.
     - medium
     - None for the forward itself. On a cut of the slice, ``abc bmc3``
       reached it at edge 18 only through the repeat listing of V-1, which
       is fixed. On the fixed scanner bmc3 found no trace to edge 26 and
       ``abc pdr`` did not decide in 23 minutes (specification, section
       4.7).
     - Not covered. The mutant survives the sign-off's draw, and the
       forward is neither reached nor excluded (specification, section 14,
       point 3).
   * - L-5
     - The claim that bit 9 of an extent's start in the used test is
       unreachable is wrong on its face: an extent from 100 to 612 differs
       in bit 9 alone. The claim that the merge register's match of a dead
       entry changes no port was not proved either.
     - low
     - A directed run with extents that differ in single high bits, and a
       proof or a run for the dead-entry match.
     - ``+test=records``, extents whose bounds differ in one bit from 8 to
       15. A copy of the RTL with bit 9 of the end stuck at 0 in the used
       test passed every earlier run and fails this one. Bit 9 of the start
       stuck at 0 changes that test only for a slot whose start equals its
       end with bit 9 set, or lies 512 above its end, and no stored slot is
       either (section 3.3). The claim for the dead-entry match is false:
       without it a dead target asks for a bank read, and a second refusal
       raises ``bubble``. ``make formal`` task ``dead_miter stuck`` (abc
       bmc3, differs at edge 7) and ``make slice-races`` run
       ``slice_dead_twin`` (``bubble`` differs at cycle 1159) show it. The
       top's bench does not catch it, so it survives the sign-off's draw.
   * - L-6
     - The 2 us sweep bound was measured at normal and hot load only. A
       mass stall, in which every open transfer stalls in one sweep, was
       not run.
     - medium
     - A bench run with every open transfer of every slice stalled in one
       sweep at full event load, ``rtx_ready`` high and then toggling.
     - ``+test=stall``, 2,048 stalled transfers, then 256 in slice 0 alone.
       The longest sweep is 1,064 cycles (1.18 us), within 2 us (section
       4.5). A derived bound is still open (section 14, point 1).

The proofs on a cut of the slice (specification, section 4.7) gave the case
below.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 27 23

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - V-1
     - A transfer is released at the edge at which a visit reads its own
       address, or one edge later. The entry leaves the list before the
       visit decides, so the visit, on metadata read before the release's
       held write, finds the index unlisted and stalled, and lists it
       again. A second abort word, or a second resend at once, leaves the
       slice for the same transfer.
     - high
     - A release of the visited address between the read and the decision
       cancels the visit for that entry, as an event in flight does
       (``visit_released`` in the scanner, commit ``27c3ad8``;
       specification, section 4.4).
     - ``make slice-races`` runs ``slice_forward0`` (abort) and
       ``slice_resend0`` (resend). Before the fix both sent two words for
       index 80 (cycles 1919 and 1929, and 1919 and 1927); with it both
       send one. The top's bench passes its 12 runs with the fix, and the
       whole sign-off of run R21 ran on it.

A review of the 1.0 GHz grade's plan, after release 1.0, gave the cases
G-1 to G-4, and a review of the release 1.0 layout gave R3-1. The review of
release 1.1 gave R4-1 and R4-2, which release 1.3 closes. The grade's sign-off levels
are ``rdv_slice_1ghz`` and ``rdv_top_1ghz`` (specification, section 5.6).

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 27 23

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G-1
     - At 1,000 ps with the 900 MHz slice budgets kept, 180 slice endpoints
       fail: 89 from ``rtx_grant`` (-45.5 ps), 88 merge registers
       (-44.2 ps), and ``rst_n`` (-27.8 ps) and ``init_done`` (-10.4 ps).
       At the top the same pins keep +276, +142 and +320 ps.
     - serious
     - The slice's port budgets are derived again for the grade from the
       top's paths on the release 1.0 layout (section 5.6): 670 ps for
       ``evt_``, ``cfg_`` and the outputs, 530 ps for ``rtx_grant`` and
       ``rst_n``, 740 and 760 ps for the scan ports. The Vt and repair work
       went to the merge logic.
     - Run R23 measured the gap. The grade's slice sign-off and flat timing
       at 1,000 ps in run R26 (``make signoff``), and
       ``make flat-timing-1ghz`` in CI.
   * - G-2
     - The slice's +66.8 ps on the merge loop includes 14.7 ps of clock
       reconvergence credit that its Liberty view does not carry: the
       view's minimum period at SS is 1,059.6 ps. A slice closed to 0 ps at
       its own level fails the top's minimum-period check and flat timing
       by about 15 ps.
     - serious
     - Repair aims 40 ps past the clock, and the slice closes with at least
       15 ps of its own slack at 1,000 ps. ``make check-min-period`` checks
       the view's minimum period against each grade's clock before each
       top's sign-off; ``tests/check_min_period_faults`` shows it failing.
     - Runs R24 and R26: the view's minimum period is 931.1 ps. CI runs the
       check, its faults and flat timing at both grades.
   * - G-3
     - The bench converts sweep cycles to ns at 1.111 ns whatever the
       clock, so at 1.0 GHz its sweep figures overstate the time by about
       11% (1,064 cycles read 1,182 ns, and take 1,064 ns).
     - minor
     - None in the grade, whose bench is that of release 1.0. The README
       says how the figures are computed; both readings pass 2 us.
     - The grade's bench in run R26 (``bench_*sweep_ns`` figures).
   * - G-4
     - The timeout counts ticks of 256 core cycles, so a ``TIMEOUT`` value
       written for the 900 MHz block fires about 10% sooner in time at
       1.0 GHz (8 ticks: 2.28 us against 2.05 us). Not a drop-in for
       software.
     - minor
     - The interface specification (section 5.1) states the tick in cycles
       at every grade, and the integration notes give software the scaling
       by grade.
     - The integration notes, section on speed grades. The bench counts
       the timeout in cycles and passes unchanged at the grade (run R26).
   * - R3-1
     - ``rst_n`` enters at the north-west corner (x = 1.9 um), and both
       synchronizers sit at x = 357 to 420 um. The path crossed the die
       through 30 repair buffers, most of them SLVT, in 626 ps at SS. It
       met its one-period bound, but was left to repair, not planned.
     - minor
     - The pins stay (drop-in). The specification, section 6.5, says where
       each synchronizer sits and why. ``flow/reset_net.tcl`` plans the
       net before repair: six BUFx6f RVT repeaters at steps of at most
       112 um, by query of the pin, the slices and the synchronizers, held
       dont_touch. The router has no per-net layer range, so the layers
       stay as routed.
     - Run R25 shows the path before (526 ps, 16 of 17 buffers SLVT) and
       after (446 ps on the layout of run R26, RVT repeaters); the top's
       sign-off of run R26 checks the bound at both grades.
   * - R4-1
     - At 1.0 GHz the top's part of the paths into the slices' ``scan_in``
       pins is 756 ps against the slice's 740 ps budget, and the slice's
       part is 184 ps against its 225 ps. The sum meets the clock, but the
       budget is not kept on the top's side.
     - minor
     - Closed in release 1.3. The scan budgets are derived again from
       release 1.3's routed layouts, with at least 16 ps over the top's
       part, at both grades: 784 ps into the slice and 800 ps out of it
       (specification, section 5.6). On the first layout of release 1.3
       the check found the 900 MHz scan budgets short on the top's side
       as well (700 and 750 ps against 763 and 769 ps), which the same
       figures settle.
     - ``make check-port-budgets`` at both grades: every slice port class
       keeps its budget on both sides (run R30).
   * - R4-2
     - The grade constraints (``constraints/grades.sdc``) cite the
       specification, section 5.5, for the slice budgets of each grade,
       which are derived in section 5.6.
     - minor
     - Closed in release 1.3. The grade constraints cite section 5.5 for
       the 900 MHz budgets and section 5.6 for the 1.0 GHz budgets and the
       scan budgets of both grades.
     - Read in ``constraints/grades.sdc``. No check reads the citation.

2. Saturating-counter ECO
=========================

A review of the plan of the saturating-counter ECO, after release 1.1, gave
the cases E-1 to E-3. The ECO, its tests and its sign-off configurations,
``rdv_top_eco1`` and ``rdv_top_eco1_1ghz``, are described in the
specification, section 15.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 27 23

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E-1
     - The plan tested saturation in the sign-off bench by forcing each
       counter's halves near the top value. The bench may not reach inside
       the design and already has its twelve runs. In the netlists the
       counter bits are flop cells whose forced value does not stay once
       released, and the top's last scan chains are stitched only after
       placement, so a scan preset cannot serve the RTL or the synthesized
       netlist either. Every ECO sign-off would fail in the bench or in gate
       simulation, or the test would never reach the top value.
     - serious
     - A formal proof on the patched ``rdv_counters``, seen to fail on the
       unpatched RTL, and a directed simulation of the top's RTL outside
       the bench. The equivalence and RTL checks of sign-off carry the
       result to the ECO netlist, register by register (specification,
       section 15.4).
     - ``make eco1-proof``, ``make eco1-directed``, and the equiv and rtl
       checks of ``rdv_top_eco1`` and ``rdv_top_eco1_1ghz`` (run R28).
   * - E-2
     - The plan had the ECO configurations include the top's limits
       directly. With no locked limits file of the configuration's own
       name, the lock check passes without looking for one, so nothing
       held an ECO configuration to the released limits.
     - serious
     - Locked limits files ``rdv_top_eco1.limits.toml`` and
       ``rdv_top_eco1_1ghz.limits.toml``, each including its grade's top
       limits unchanged, so the lock check requires them. The ECO's own
       targets on the frozen figures stay in its configuration
       (specification, section 15.3).
     - The lock check of both ECO configurations (run R28).
   * - E-3
     - One preset per counter near the top value cannot reach both edge
       cases in a short run, because ``0xFFFEFFFF`` to ``0xFFFF0000`` and
       ``0xFFFFFFFE`` to ``0xFFFFFFFF`` are 65,535 steps apart, and each
       ``RESENDS`` or ``ABORTS`` step needs a timeout.
     - minor
     - Two presets per counter in the directed run, one below the low
       half's wrap and one below the top value, and the proof for the
       values between.
     - ``make eco1-directed`` (run R28).

3. Spare-cell base
==================

A review of the plan of release 1.3, the new base layout with spare cells,
gave the cases S-1 to S-5. The spare cells, the scan budgets and the fold
of the counter change into the RTL are described in the specification,
sections 5.6, 15 and 16.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 27 23

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S-1
     - The plan put about 16 spare clusters, about 30 um2, in each slice.
       Release 1.1's slice is at 55.6% routed against a band of 54% plus
       or minus 2 points, which leaves about 37 um2 of its 9,215 um2 core.
       Sixteen clusters would leave 5 to 7 um2 for the rebuilt slice's
       clock tree and repair, which moved the routed cell area by 82 um2
       between the RTL freeze and release 1.1.
     - serious
     - Nine clusters a slice on a grid of about 33 um, 15.75 um2 or 1.0%
       of the slice's cell area, and the rest of the band kept in reserve.
       The outline does not grow.
     - The routed floorplan check's utilization of the slice, and the
       project's spare report (run R30).
   * - S-2
     - With the saturating enables in the base RTL, a mutant that
       sign-off draws in the "count is not all ones" or "high half is not
       all ones" terms differs from the RTL only after 2^32 steps, which
       the sign-off bench cannot reach. Such a mutant survives, and the
       bench cannot give it a better test.
     - minor
     - Such a survivor is listed with the saturation proof and the directed
       run, which kill it, as their planted mutants show. The mutation
       bars still apply (specification, section 15).
     - ``make saturation-proof``, ``make saturation-directed`` and
       ``tests/check_saturation_mutants`` in CI. The top's mutation check
       drew no mutant in those terms; two further draws each drew one in
       the enables, which the bench, the proof and the directed run all
       killed (specification, section 15.2).
   * - S-3
     - The plan gave the top 12 clusters at 2% of its cell area, but its
       own rule, about 50 um along a 430 um spine and one beside each of
       four units, gives 13 or 14.
     - minor
     - Ten clusters along the spine at 48.6 um and one beside each
       register group that lies more than 25 um from every cluster: 15
       clusters, 26.24 um2 or 2.8% of the top's cell area (specification,
       section 16.2).
     - The project's spare report (run R30).
   * - S-4
     - The plan derived the slice's new ``scan_in`` budget at 1.0 GHz
       from release 1.1's routed top, which release 1.3 replaces. A budget
       of exactly 756 ps fails again if the new top's part is longer.
     - minor
     - The budget was derived again on release 1.3's own routed top, whose
       part measured 756 to 775 ps over the layouts of its closure, and the
       slice's part was shortened by repairing its scan inputs' hold with
       a 12 ps credit. At 784 ps the top keeps +24.5 ps and the slice
       +35.0 ps at 1.0 GHz (specification, section 5.6).
     - The slice's and the top's sign-off at 1.0 GHz, flat timing and
       ``make check-port-budgets`` (run R30).
   * - S-5
     - The plan kept the project's own drop-in script, which compares
       outline and pin shapes against release 1.0, while sign-off's frozen
       check compares pins, pin order and outline against a start layout.
     - minor
     - A frozen table in each of the four configurations keeps pins, pin
       order and outline against release 1.0's layout of its level. The
       start layouts hold release 1.0's outline, rows, macros and pins,
       written from its routed DEFs by ``scripts/start_def.py``, and the
       project's script is retired.
     - The frozen check of ``rdv_slice``, ``rdv_top``, ``rdv_slice_1ghz``
       and ``rdv_top_1ghz`` (run R30).

4. Budgets confirmed
====================

The first review also recomputed these figures and found them sound: the
9-cycle latency, the field widths (record 128, metadata 32, retransmit 40,
status 32 bits), the macro outline of 3,511 um2 per slice, the pins on the
slice's spine edge, the long wires against the spine's M4 and M6 tracks, the
cross-die paths, the SRAM read path, the merge loop depth, SRAM hold fixing
at about 3% of cell area, the symmetric clock branches and the 19 scan
chains. The cell counts of the plan were estimates, and the specification
now gives the synthesized sizes (section 13) and a budget for each slice
port (section 5.5).

The review of the saturating-counter ECO worked the clock-gate enables of
the specification, section 5.4, through the low half's wrap, ``0xFFFFFFFE``
and ``0xFFFFFFFF``, a clear and a step together, reset, and a read at a
step, and found them sound. It also confirmed that no register is added,
that the feedback from the count through the clock gate forms no loop, and
that the top's clock-gate enables, with +103.4 ps of setup slack at 1.0 GHz
in run R26, had room for the deeper cones. The ECO stage left them at
+33.6 ps at 1.0 GHz (run R28).

5. Metal-only ECO eco2
======================

A review of the plan of release 1.4, the metal-only ECO ``eco2`` that adds
``STATUS`` bit 1 (``SATURATED``), gave the cases M-1 to M-5. The ECO, its
tests and its sign-off configurations, ``rdv_top_eco2`` and
``rdv_top_eco2_1ghz``, are described in the specification, section 17.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 27 23

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - M-1
     - Tests that read only ``STATUS`` miss a patch that ORs ``SATURATED``
       into bit 1 of every read. While ``RESENDS`` is saturated, a
       ``TIMEOUT`` of ``0x100`` would read ``0x102``.
     - serious
     - A miter proof that every other read, at every other address and in
       every other bit, equals release 1.3's from the same state, and a
       directed run that reads every register while a counter is
       saturated (specification, section 17.5).
     - The miter proof, the directed run, and the planted mutants "address
       select dropped" and "address select widened".
   * - M-2
     - A counter preset just below its top value already has its high half
       all ones, so a mutant that takes the low half's term alone reads
       ``SATURATED`` as the RTL does from that preset to the top value, and
       survives.
     - minor
     - Presets at ``0xFFFEFFFF`` and ``0xFFFF0000``, where one half is all
       ones and ``SATURATED`` must read 0 (specification, section 17.5).
     - The directed run, and the planted mutants "low half only" and "high
       half only".
   * - M-3
     - Every spare gate is dont_touch (specification, section 16), and the
       router refuses to change a pin of a dont_touch instance, so no spare
       can be wired.
     - minor
     - The ECO stage clears dont_touch on the spares it uses and on no
       other cell (specification, section 17.4).
     - The ECO stage's log, and the spare report with the stage's list of
       used spares.
   * - M-4
     - The plan named a single register block for the read multiplexer. The
       implementation splits that block into ``rdv_regs``, the core-domain
       configuration, and ``rdv_axi_slave`` (``u_axi_slave``), the
       AXI4-Lite slave that holds the read multiplexer.
     - minor
     - The patch changes ``rdv_counters``, ``rdv_axi_slave`` and
       ``rdv_top``. ``u_counters`` and ``u_axi_slave`` are both instances
       of ``rdv_top``, so the new wire crosses no other module
       (specification, section 17.1).
     - The patch applying in the build, and equivalence against the
       patched RTL.
   * - M-5
     - Nothing in the block's registers tells release 1.4 from release 1.3.
       ``ID`` reads the same, and bit 1 reads 0 on both while no counter is
       saturated.
     - minor
     - The interface specification, section 7.3, states the revision rule:
       the bit is used only on parts that the chip's own revision
       identifies as release 1.4 or later, and on earlier parts the driver
       reads the five counters.
     - The interface specification, section 7.3, and the integration
       notes, section 13.1.

6. Power recovery
=================

A review of the plan of release 1.5, a new base with less power at both
grades, gave the cases P-1 to P-5. The measured breakdown of release 1.4
(run R35) then showed that the banks' clock pins, not the standard cells,
hold most of the power that can be recovered, and release 1.5 gates the
banks' clocks (specification, section 18). The rules below bind every
clock gate of the release.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 27 23

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P-1
     - The spine ORs the eight slices' status and retransmit words, so an
       idle slice must drive zeros. If slice 3 sends status S1 in cycle t
       and is idle in t+1 while slice 5 sends S2, a gated slice 3 output
       register still drives S1 and the egress loads S1|S2. A gated
       distributor register keeps its one-hot valid in an empty slot, and
       the slice takes the same event twice.
     - serious
     - Every valid bit, the slice output register (stage 7) and the
       retransmit data keep loading, or are gated only on "valid in or
       valid out". Release 1.5 adds no gate on any of them; the output
       register keeps its gate on ``m_valid | sts_valid | ~rst_n``. The
       gather is not a lever.
     - The slice miter proof and its planted error "output register gated
       on its valid alone" (specification, section 4.8), and the locked
       testbench in sign-off.
   * - P-2
     - An enable taken from the distributor's one-hot valid up to 385 um
       away, or from the OR of the eight stage-7 valids, has 40 to 60 ps
       less slack than the data beside it, against +43.9 ps at the top at
       1.0 GHz, and those stages load in most cycles.
     - serious
     - The top's stages 2, 8 and 9 and the slice input register stay
       ungated. Release 1.5 adds no gate at the top, and the bank gates
       take their enables from each slice's own bank arbiter.
     - Sign-off slack of the slice and the top at 1.0 GHz, and flat timing
       (section 18.3).
   * - P-3
     - Separate gates for the read, forward and merge registers move the
       point where the merge loop's launch and capture clocks part above
       the gates, which costs 6 to 9 ps of reconvergence credit against
       the slice's 26.4 ps at 1.0 GHz.
     - serious
     - Release 1.5 adds no gate in the merge loop. Its registers keep
       release 1.4's gates, whose timing release 1.4 signed off, and the
       loop was timed at SS and 1.0 GHz at placement before the rest was
       built (section 18.3). The rule's single shared gate is therefore
       not built.
     - The slice's placed timing in run R36, and its sign-off slack of at
       least 15 ps at 1.0 GHz.
   * - P-4
     - A miter run from reset for the pipeline's depth plus two cycles ends
       inside the 256-cycle bank clear, so no event merges and no resend is
       reached, and a read register gated by the event valid alone would
       never be refuted.
     - serious
     - The slice miter starts after the clear, with one bank array shared
       by both slices, and closes by k-induction with every register pair
       tied. Its covers reach a merge, a forward, a completion, a resend
       and an abort at a timeout of one tick. Three planted errors are
       each refuted by a trace: the record banks' read register loaded
       for event reads alone (no pipeline register holds the read data for
       both the pipeline and the scanner, so the scanner's read is lost
       there), the output register gated on ``m_valid`` alone, and a
       metadata bank gate enabled on reads alone.
     - ``make power-miter`` in CI (specification, section 4.8).
   * - P-5
     - The plan put leakage under 1% of the total. From the two totals of
       release 1.4 it is about 4.4 mW.
     - serious
     - The breakdown takes leakage from sign-off: 4.12 mW in the banks and
       0.12 mW in all standard cells at 900 MHz. A slower threshold
       flavor can save at most the cells' 0.12 mW, so no cell is swapped
       for it.
     - Run R35, and the power check at both grades.

7. Core reset and the AXI port
==============================

A review of the change that takes ``rst_n`` off the AXI slave gave the
cases C-1 to C-3. Before it, the AXI synchronizer's input was ``rst_axi_n``
AND ``rst_n``, so a core reset alone reset the AXI slave (specification,
section 6).

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 27 23

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - C-1
     - A read of ``TIMEOUT`` is accepted and RREADY is held low, so RVALID
       is high. ``rst_n`` alone falls between two ``clk`` edges. RVALID,
       ARREADY, AWREADY and WREADY fall with no ``clk_axi`` edge, and
       RVALID never returns, so the read is never answered and an AXI
       master hangs. A waiting BVALID is lost in the same way.
     - serious
     - The AXI synchronizer takes ``rst_axi_n`` alone. Under ``rst_n``
       alone the slave keeps its state, and its outputs change only after
       ``clk_axi`` edges.
     - ``+test=reset``, responses waiting through ``rst_n`` of the minimum
       length and longer at every phase, and requests offered through it.
   * - C-2
     - With the slave's readies taken from ``core_ready`` alone, a core
       register reset at ``clk`` edge 3 after assertion is seen by the
       readies only at the next ``clk_axi`` edge, 4 or 5, so a request can
       be accepted at an edge at which the core logic is in reset. The
       same holds for any signal of the two-flop synchronizer, since the
       readies sample it at most every second ``clk`` edge.
     - serious
     - The core synchronizer gains two hold stages. The readies load
       ``core_ready & rst_notice_n``, and ``rst_notice_n`` falls two
       edges before the core logic reset, so the readies close at least
       one ``clk`` edge before the core registers are reset, with a
       metastable first stage too (specification, section 6.2).
     - ``+test=reset``, no handshake at any ``clk_axi`` edge from edge 5
       after assertion until the core logic has left reset.
   * - C-3
     - The hold stages move the core logic reset two edges later, so a
       ``rst_n`` of the old minimum of 4 cycles opens the port gate at the
       edge at which the last port flop is reset.
     - medium
     - The minimum length of ``rst_n`` becomes 6 ``clk`` cycles, which
       keeps two cycles of margin (specification, section 6.3).
     - ``+test=reset`` at the minimum length, and
       ``scripts/reset_xcheck``.

8. Event rate with stalls on the busy bank
==========================================

The rate requirement was judged on workloads in which no stalled transfer
shares a record bank with the traffic. The case below was found later.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 27 23

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E-1
     - Two slices take events alternately, every event a progress chunk of
       a transfer on record bank 0, and N transfers on bank 0 of each of
       them stall with a ``TIMEOUT`` of 1 tick. Each chunk reads the bank
       and its result drains through the write buffer into it, so the bank
       has no free cycle, every resend takes a scan slot, and each slot
       lowers ``evt_ready`` for two cycles for the whole block. The block
       then takes fewer than one event per cycle.
     - medium
     - Not fixed. A free bank cycle for every resend needs a second bank
       port or a write buffer that merges writes of one transfer, a change
       of the slice's architecture. With 248 stalled transfers in each of
       the two slices the rate falls to 0.850 events a cycle while their
       resends last, under the 0.868 that 1.6 Tb/s of 256-byte chunks
       needs at 900 MHz (run R38). The miss is listed with its figures.
     - ``make rate-bankstall``, which fails while the rate is below one
       event per cycle.
