..
   ==========================================================================
   r28_eco1.rst  Saturating-counter ECO and the sign-off of release 1.2
   ==========================================================================

=======================================================
R28  Saturating-counter ECO and sign-off of release 1.2
=======================================================

R28 is ``make signoff`` with ``SIGNOFF_RECORD=1`` and 8 sign-off cores on
the files of commit ``1deb114``; its ``eco1_directed`` step ran the
testbench of commit ``071d5f3``, which was committed while the run went on.
It rebuilt release 1.1's slice and top from their own files, checked their
DEF and GDS against the bytes of runs R26 and R27 (``make check-eco1-base``),
applied the ECO ``eco1`` to the routed top, and signed off the slice and the
ECO top at 900 MHz and at 1.0 GHz, each top after the slice view's
minimum-period check. The project's checks then ran on the ECO top at both
grades. The run took 81 minutes, and each sign-off wrote its figures to
``runs/signoff.csv``, the ECO configurations for the first time.

.. code-block:: text

   base_bytes             pass       2 s  make check-eco1-base
   build_eco1             pass      30 s  make eco1-gds eco1-enables
   SIGNOFF PASS rdv_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rdv_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS rdv_slice_1ghz: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rdv_top_eco1_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   0 steps failed

The step summary, each run's check lines, the ECO stage's figures and the
first start's failures are kept in ``runs/r28/``. The checksums of the
rebuilt files are listed in the record of run R29, which rebuilt the same
bytes from a clean clone.

1. The ECO
==========

The patch ``eco/eco1.patch`` changes the two clock-gate enables of each word
counter in a copy of ``rtl/rdv_counters.v``. Synthesis of the patched copy
with the top's frozen script gave 3,512 cells, against 3,470 for release
1.1. ``eco/eco_patch.py`` read the ten enables' cones from that netlist and
took every net whose exact function the routed top already had. The ECO
stage (``eco/eco1_route.tcl``) then placed, filled, routed and extracted as
the specification, section 15.2, describes. The figures of the stage are
these.

=========================================  ==========================================
Item                                       R28
=========================================  ==========================================
Sites under fill within 5 um of the gates  12,544 in release 1.1 (``make eco1-free-sites``)
Cells added                                72: 70 gates of the patched netlist, 2 BUFx4f
Gates of the new cones by kind             13 OR4, 9 OR3, 8 INV, 6 OR5, 11 OR2, 6 AND2,
                                           the rest one to three each
Base gates left driving nothing            11, the tops of release 1.1's enable cones
Fill cells taken out and put back          90 and 157
Nets routed again                          207 in the stage (209 by the frozen check)
Router violations after routing            0
Repair of the new cells                    not needed: no check failed
=========================================  ==========================================

The worst setup slack at SS and hold slack at FF of the ten enables, from
the routed and extracted databases before and after the ECO
(``make eco1-enables``), are compared below.

==================  ==================  ==================  ==================
Grade               Setup before        Setup after         Hold before, after
==================  ==================  ==================  ==================
900 MHz             +220.3 ps           +144.6 ps           +42.2, +47.9 ps
1.0 GHz             +109.3 ps           +33.6 ps            +42.2, +47.9 ps
==================  ==================  ==================  ==================

The worst enable path after the ECO starts at the counter clear: from
``u_axi_slave.write_request`` through release 1.1's buffer tree of the
clear, the new ``BUFx4f`` (``eco1_cell_0``) and two new gates to the enable
of ``g_word[0]``'s low half. The frozen check of both ECO configurations
gave these figures against the goals set before the first run.

==================  ======  =====
Figure              R28     Goal
==================  ======  =====
``cells_added``     72      80
``cells_moved``     0       0
``cells_removed``   0       0
``cells_resized``   0       --
``nets_rerouted``   209     400
==================  ======  =====

The frozen check compares no fill, so the fill taken out under the new
cells needed no exception: a copy of release 1.1's DEF with one filler
renamed gave no change at all in a trial of the check.

2. Sign-off figures
===================

The main figures of the four runs are below. The slice's are release 1.1's,
on the same bytes.

=====================================  ===========================  ===========================
Item                                   900 MHz                      1.0 GHz
=====================================  ===========================  ===========================
slice setup SS / hold FF               +70.8 / +14.2 ps             +44.3 / +14.2 ps
ECO top setup SS / hold FF             +129.6 / +12.8 ps            +18.6 / +12.8 ps
flat func setup SS / hold FF           +149.5 / +6.1 ps             +38.5 / +6.1 ps
flat shift hold FF                     +6.1 ps                      +6.1 ps
clk_axi against clk, SS / FF           +6.0 / -0.2 ps               +6.0 / -0.2 ps
clock skew / slew, top                 12.7 / 18.7 ps               12.7 / 18.7 ps
static IR drop, top                    1.58%                        1.75%
power at TT, block                     159.95 mW                    177.46 mW
hold buffers, top                      6.52%                        same
SLVT share, top routed                 10.2%                        same
mutants, all and control               93.3% and 95%                93.3% and 95%
=====================================  ===========================  ===========================

The 1.0 GHz top's worst path runs from ``scan_in[7]`` to
``u_slice3/scan_in[1]`` (release 1.1: ``scan_in[14]`` to
``u_slice7/scan_in[0]``, +18.9 ps), under the top's 500 ps scan port
budget. The routed scan chains shift (19 of 19), the reset cross-check and the latency check (9 cycles) pass on the
patched RTL, and the drop-in check matches the ECO top's 365 pin shapes
with release 1.0's.

3. How the stage came to its form
=================================

The stage took four forms before this run, each judged on the routed and
extracted top.

a. Nets were first matched by signatures of a bit-parallel simulation with
   a bias per register bus, old enable gates left dead were given new
   functions in place, and repair ran after routing with the flow's 22 ps
   hold margin. The stage reported +46.6 ps on the enables, but the first
   sign-off start at 1.0 GHz failed equiv (144 registers), rtl, gatesim
   (``counter 020 read at 1023 returned 65537``), structure, and routing,
   parasitics and LVS on 76 open nets (``runs/r28/first_start.txt``). The
   simulation had matched nets that differ only in rare states, and hold
   repair against the 22 ps margin had stripped the wires of 75 nets at
   base endpoints that sign-off passes at +14 ps. The start was stopped.
b. Functions were then compared exactly, as decision diagrams over the
   registers and ports, and every enable came out equal to the new
   netlist's. The enables read -93.4 ps at 1.0 GHz: ten new loads sat on
   ``rebuffer1805``, the last buffer of the clear's tree (fanout 22, 208 ps
   slew), and a reused AO32x1 left at its old place drove 9.1 fF.
c. A base net that takes four or more new loads got a buffer of its own,
   and no dead gate was reused. Routed, the enables read -68.9 ps, and
   repair of the new cells brought them to -24.9 ps with four resized.
d. Of the copies of one function on a buffer tree, the copy nearest the
   source is taken, which moved the clear's new buffer ahead of three
   existing buffers. The enables read +33.6 ps routed, and repair, which
   now runs only where a check fails, had nothing to do.

4. Tests of the change
======================

``make eco1-proof`` proved saturation on the patched ``rdv_counters`` by
k-induction for all five counters and by ``abc pdr`` for each, and the same
tasks refuted the release RTL by ``top_hold`` alone.

.. code-block:: text

   VERDICT patched rdv_counters.v: PROVED, saturates (induction=PASS cover=PASS pdr0=PASS pdr1=PASS pdr2=PASS pdr3=PASS pdr4=PASS, 50 s)
   VERDICT release rdv_counters.v: REFUTED by top_hold, wraps as expected (induction=FAIL pdr0=FAIL pdr1=FAIL pdr2=FAIL pdr3=FAIL pdr4=FAIL, 13 s)

``make eco1-directed`` passed on the patched RTL and failed on the release
RTL, whose counters read 0, 1 and 2 after ``0xFFFFFFFF``.

.. code-block:: text

   ECO1 PASS: 5 counters counted across both half wraps into saturation, 32 walking zeros stepped, 5 clears against a step, 236 reads, 4088 cycles
   ERROR: eco/tb/rdv_eco1_tb.sv:258: EVENTS reads 00000000, expected ffffffff (port model ffffffff)

The sign-off mutants drew no mutant in the new enable logic; the three
survivors are release 1.1's (buffer_hit0, the dead-entry match and bit 9
of an extent's start). Six mutants of the new logic were planted by hand
(``tests/check_eco1_mutants``). Before the walking zero was added, the
directed run let one through (``&high[14:0]`` for ``&high``), which the
proof caught; with it, the proof and the directed run each catch all six.

5. Not checked here
===================

The release run of these files is run R29 (``runs/r29_release.rst``). The eleven dead gates of release
1.1's enable cones stay in place and still load their input nets, as they
did before. The enables keep +33.6 ps at 1.0 GHz, against +109.3 ps in
release 1.1, and the top's own worst path, +18.6 ps, lies elsewhere.
