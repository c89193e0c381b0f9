..
   ==========================================================================
   r19_make_signoff.rst  Whole sign-off of both levels on the compact outline
   ==========================================================================

==========================================
R19  Whole sign-off on the compact outline
==========================================

R19 is ``make signoff`` with ``SIGNOFF_RECORD=1`` and 8 sign-off cores on
the layout of commit ``5280cc5`` (run R16's scripts; the layout and
sign-off inputs are unchanged up to ``69f52c6``). The build was complete
when it started, so both layout steps found nothing to redo. It gave SIGNOFF
PASS at both levels and passed every project check, in 42 minutes: 13 for
the slice, 28 for the top and 2 for the project checks. The record option
wrote the figures of both levels into ``runs/signoff.csv`` instead of
comparing them, so the record check reads N/A in this run.

The verdicts, as the sign-off printed them, were:

.. code-block:: text

   SIGNOFF PASS rdv_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rdv_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   goals   die_area_um2 98941 (at most 1e+05), bench_hot_sweep_ns 853 (at most 2000)
   ir      drop/VDD 1.5754 % (at most 2), 11 mV at u_slice2 (299.184, 155.364)
   ir      drop/VSS 1.5867 % (at most 2), 11.1 mV at u_slice7 (410.256, 48.06)

The figures of both levels are given below, with those of R13 on the
earlier outline.

=====================================  ===========================  ===========================
Item                                   R13 (``d48f8be``)            R19 (``5280cc5``)
=====================================  ===========================  ===========================
die area, top                          131,819 um2                  98,941 um2
slice setup SS / hold FF               +41.1 / +12.0 ps             +60.8 / +11.9 ps
top setup SS / hold FF, slice views    +100.3 / +6.4 ps             +105.0 / +8.8 ps
flat func setup SS / hold FF           +33.7 / +9.2 ps              +86.1 / +9.1 ps
flat shift hold FF                     +9.2 ps                      +9.1 ps
clk_axi against clk, SS / FF           +25 / +7 ps                  +0.5 / -4.4 ps
clock skew / slew, top                 14.2 / 25.4 ps               19.6 / 20.4 ps
port register skew, top, clk           5.5 ps                       9.0 ps
static IR drop, slice                  0.109%                       0.110%
static IR drop, top                    1.45% VSS, 1.08% VDD         1.59% VSS, 1.58% VDD
power at TT, slice / block             19.75 / 159.9 mW             19.70 / 159.5 mW
hold buffers, slice / top              2.92% / 3.05%                3.59% / 3.83%
DRC, LVS, router violations            clean                        clean
mutants caught, both levels            93.3% and 95%                93.3% and 95%
coverage, top (lines / branches)       99.3% / 99.3%                99.3% / 99.3%
coverage, slice (lines / branches)     99.3% / 99.5%                99.3% / 99.5%
=====================================  ===========================  ===========================

The mutation check of the top left the same survivors as in R13: the
scanner's forward from the write buffer's first entry, bit 9 of an
extent's start in the used test, and the control draw's match of a dead
entry in the merge register (design review, L-4 to L-6). The testbench of
this run is that of R13.

Not run here: the release bars (``--release``), and the hand-off view
checks, which were not yet part of the project.
