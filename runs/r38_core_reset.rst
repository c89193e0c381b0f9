..
   ==========================================================================
   r38_core_reset.rst  New top layout with the mended core reset
   ==========================================================================

=======================================================================
R38  New top layout: a core reset alone keeps the AXI port, both grades
=======================================================================

A core reset alone dropped AXI4-Lite responses. ``rst_n`` was ANDed with
``rst_axi_n`` at the AXI synchronizer's input, so with a read response
waiting (RREADY low) ``rst_n`` cleared RVALID, ARREADY, AWREADY and WREADY
through the AXI port gate with no ``clk_axi`` edge, reset ``rvalid_q`` and
never answered the read. A waiting BVALID was lost the same way. The AXI
synchronizer now takes ``rst_axi_n`` alone (``5f827b1``). Taking the AXI
readies from ``core_ready`` alone would close them only after the core
registers are reset (design review, C-2), so the core synchronizer gains
two hold stages and a signal ``rst_notice_n`` that falls two ``clk`` edges
before the core logic reset. The readies load ``core_ready &
rst_notice_n``. The minimum length of ``rst_n`` becomes 6 ``clk`` cycles
(specification, sections 6.1 to 6.3).

The bench's reset test gained 80 ``rst_n`` pulses of 6 to 11 cycles at
eight phases of the ``clk_axi`` period across waiting responses and
requests offered through the reset (``06539fd``). On the RTL of
``f40bab6`` it ends with ``BENCH FAIL 525 errors in test reset`` in both
simulators, for example:

.. code-block:: text

   BENCH FAIL cycle 3987: read response across rst_n: lost 1, response 11, data 00000000, expected 00000006
   BENCH FAIL cycle 4795: write response across rst_n: lost 1, response 11
   BENCH FAIL cycle 2856: AXI output changed at 3171905, between clk_axi edges, rst_n 0: awready 0 wready 0 bvalid 0 arready 0 rvalid 0

The head passes it. A copy of the head with one hold stage instead of two
fails it with 43 errors (``AXI request ready at clk edge r9 of rst_n``).
``evt_ready`` now rises first at edge 265 after the release of ``rst_n``,
against 263 before.

1. Layout
=========

The slice's inputs did not change. Its DEF, GDS and netlist are byte for
byte those of release 1.5's commit ``64a2ee8`` rebuilt on the same
machine. The top went from synthesis to GDS in 47 s at the first
attempt. The reset net now has no branch to the AXI synchronizer:

.. code-block:: text

   reset net: 12 buffers taken out, trunk 497.6 um with 4 repeaters, spine at y 101.52 um, BUFx6f_ASAP7_75t_R

The placer moved the core synchronizer west, from x = 446 to 449 um in
run R26 to x = 392 to 437 um, since no AND gate at the north-east pulls
it. ``rst_n`` reaches it at 305.4 ps at SS against the 1,000 ps bound
at 1.0 GHz, and ``rst_notice_n`` keeps +541.9 ps into the AXI readies.

2. Sign-off
===========

``make signoff`` with ``SIGNOFF_RECORD=1`` ran the four configurations
with 8 jobs in 54 minutes: ``rdv_slice`` (9 min), ``rdv_top`` (17 min),
``rdv_slice_1ghz`` (9 min) and ``rdv_top_1ghz`` (16 min).

.. code-block:: text

   SIGNOFF PASS rdv_slice: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rdv_top: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS rdv_slice_1ghz: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rdv_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures of release 1.5 (run R36) and of this layout are given below.

===================================  ====================  ====================
Figure                               R36                   R38
===================================  ====================  ====================
top setup SS, 900 MHz / 1.0 GHz      +142.8 / +31.8 ps     +146.4 / +35.4 ps
top hold FF                          +10.4 ps              +12.6 ps
flat setup SS, 900 MHz / 1.0 GHz     +156.1 / +45.1 ps     +157.9 / +46.9 ps
flat hold FF, func and shift         +5.7 ps               +8.4 ps
slice setup SS, 900 MHz / 1.0 GHz    +65.7 / +18.0 ps      +65.7 / +18.0 ps
slice hold FF                        +12.5 ps              +12.5 ps
power, block, 900 MHz / 1.0 GHz      100.00 / 110.86 mW    100.02 / 110.87 mW
top's own cells after synthesis      3,534                 3,483
SLVT share, routed top               8.8%                  12.5%
hold buffers, routed top             4.30%                 3.98%
top IR drop, 900 MHz / 1.0 GHz       0.98% / 1.09%         0.98% / 1.09%
``scan_in`` budget, top side         +18.9 ps              +19.8 ps
top spare clusters, worst distance   14, 24.8 um           14, 24.8 um
``clk_axi`` against ``clk``, SS/FF   +1.8 / +0.4 ps        +1.6 / -0.8 ps
===================================  ====================  ====================

The slice's figures repeat R36's, as its layout does. Its power at
900 MHz reads 12.2159 mW against 12.2154 mW, because the bench's workload
run is two cycles longer (29,914 cycles) with the new reset test's
changes.

3. Project checks
=================

25 of the 26 steps of ``make signoff`` besides the sign-off runs passed
(``runs/r38/project_checks.txt``). ``rate_bankstall``, new in this
round, failed as expected and stands in ``signoff/pending``:

.. code-block:: text

   Load      Stalled  Offered  Accepted  Per mille  Sweep max  Seconds  Verdict
   spread          0    20000     20000     1000.0        768        4  met
   spread         60    20000     19420      971.0        788        5  below
   spread        120    20000     18883      944.2        806        5  below
   spread        248    20000     17647      882.4        896        5  below
   hot           248    20000     20000     1000.0       1015        4  shown

With a retry limit of 7 every stalled transfer is aborted within the
window, so its tail has no stalls. Up to the last resend or abort word
the block accepted 13,374 events in 15,728 edges with 248 stalled
transfers a slice (850 per mille), 15,164 in 16,282 with 120 (931) and
16,361 in 16,942 with 60 (966), from the runs' note lines in
``runs/r38/rate_bankstall.txt``. The first of these is under the 868 per
mille that 1.6 Tb/s of 256-byte chunks needs at 900 MHz. The sweep stayed
within 1,015 cycles (1.13 us) in every run.

4. Not run
==========

Sign-off's gate-level runs passed the reset test on the synthesized and
the final netlists of the top, from three random starts and from all
ones. No simulation can show the closing edge of the readies after a
metastable first synchronizer stage, so that case rests on the count of
the specification, section 6.2. ``make release`` was started on a clean
clone of ``6f2b7ff`` after this run (run R39).
