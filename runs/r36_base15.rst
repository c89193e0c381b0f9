..
   ==========================================================================
   r36_base15.rst  Release 1.5's base layout and recorded sign-off
   ==========================================================================

==================================================================
R36  Release 1.5's base layout with gated bank clocks, both grades
==================================================================

R36 built both levels from the RTL of commit ``a5571db``, whose layout
inputs are those of the release commit ``64a2ee8``: each bank's clock
behind a gate on its ``ce`` (``dd6b5a3``) and ``STATUS`` bit 1 in the RTL.
The slice went from synthesis to GDS in 59 s and the top in 84 s, at the
first attempt. ``signoff run --record`` then ran on each configuration with
8 jobs, one after the other: ``rdv_slice`` (16 min), ``rdv_top`` (27 min),
``rdv_slice_1ghz`` (17 min) and ``rdv_top_1ghz`` (30 min), so that each
top counted the slices at the power of its own grade. Every run passed and
wrote its rows to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS rdv_slice: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rdv_top: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS rdv_slice_1ghz: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rdv_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

The project checks of ``make signoff`` then ran on the same build, 24 of 24
passing (``runs/r36/project_checks.txt``), and ``make power-breakdown``
wrote the power by class and unit (``runs/r36/power_*.txt``). The check
lines of the four sign-off runs, the bank-gate timing and the flat timing
are kept in ``runs/r36/`` too.

.. image:: ../doc/images/rdv_slice_routed.png
   :width: 360

1. Power
========

The goals on ``power_mw`` passed at both grades:

.. code-block:: text

   rdv_top       power_mw  100 (at most 144.2)
   rdv_top_1ghz  power_mw  110.86 (at most 159.98)

The expected saving was written in run R35 before the change was built.
The banks' clock pins now draw power in the cycles that enable them, and
the measured saving is within 0.3% of the expected one.

================================  ==========  ==========  ==========  ==========
Part (mW)                         900 MHz,    900 MHz,    1.0 GHz,    1.0 GHz,
                                  R34         R36         R34         R36
================================  ==========  ==========  ==========  ==========
banks, fixed figures (32)         67.20       67.20       74.88       74.88
banks, clock pins                 77.65       17.81       86.27       19.79
banks, leakage                    4.12        4.12        4.12        4.12
standard cells of the slices      8.85        8.59        9.82        9.53
standard cells of the top         2.40        2.28        2.66        2.53
block                             160.23      100.00      177.76      110.86
slice                             19.73       12.22       21.89       13.54
saving, expected (R35)            --          -59.97      --          -66.63
saving, measured                  --          -60.22      --          -66.91
================================  ==========  ==========  ==========  ==========

The slice's banks at 900 MHz, from ``runs/r36/power_rdv_slice.txt``:

.. code-block:: text

   u_meta_bank0.u_ram  fakeram7_256x32  internal 0.856 leakage 0.1289 total 0.985  ce duty 0.350  clock pin 630.6 Mtransitions/s
   u_meta_bank1.u_ram  fakeram7_256x32  internal 0.865 leakage 0.1289 total 0.994  ce duty 0.354  clock pin 637.5 Mtransitions/s
   u_rec_bank0.u_ram   fakeram_256x128  internal 0.215 leakage 0.1289 total 0.344  ce duty 0.088  clock pin 158.2 Mtransitions/s
   u_rec_bank1.u_ram   fakeram_256x128  internal 0.289 leakage 0.1289 total 0.418  ce duty 0.118  clock pin 212.6 Mtransitions/s

Each gate itself draws 0.6 to 1.5 uW. The slice's cells fell from 1.106 to
1.073 mW, mostly in the clock tree (0.425 to 0.388 mW), which now drives
four gates instead of four bank pins. The top's cells fell from 2.40 to
2.28 mW on its new placement, with fewer hold buffers (4.30% of its cell
area against 4.79%).

2. Timing and layout
====================

Release 1.4's figures are those of runs R30 and R33, which its release run
R34 repeated. The top of release 1.4 is the ECO top.

=====================================  =====================  =====================
Item                                   Release 1.4            R36
=====================================  =====================  =====================
slice setup SS, 900 MHz / 1.0 GHz      +63.9 / +26.4 ps       +65.7 / +18.0 ps
slice hold FF                          +10.2 ps               +12.5 ps
slice view minimum period, SS          930.9 ps               928.9 ps
top setup SS, 900 MHz / 1.0 GHz        +154.9 / +43.9 ps      +142.8 / +31.8 ps
top hold FF                            +13.8 ps               +10.4 ps
flat setup SS, 900 MHz / 1.0 GHz       +180.1 / +69.1 ps      +156.1 / +45.1 ps
flat hold FF, func and shift           +5.6 ps                +5.7 ps
``clk_axi`` against ``clk``, SS / FF   -5.7 / -0.7 ps         +1.8 / +0.4 ps
``scan_in`` budget, top side           +24.5 ps               +18.9 ps
hold buffers, slice / top              5.34% / 4.79%          4.40% / 4.30%
SLVT, routed slice / top               5.4% / 12.3%           3.9% / 8.8%
IR drop, slice, 900 MHz / 1.0 GHz      0.111% / 0.123%        0.075% / 0.083%
IR drop, top, 900 MHz / 1.0 GHz        1.58% / 1.75%          0.98% / 1.09%
slice utilization, spares counted      55.9%                  55.9%
spare clusters, slice / top            9 / 15                 9 / 14
=====================================  =====================  =====================

The worst paths are of the same classes as in release 1.4. In the slice at
1.0 GHz it is ``scan_in[0]`` into the first flop of its chain,
``u_ingress.in_word[12]``, under the 784 ps scan budget, through the port
buffer and two hold buffers, +18.0 ps against the 15 ps that the slice
must keep. The merge loop's worst path kept +103.6 ps at placement (SS,
1.0 GHz, ideal clocks) and +71.1 ps in the routed flow report. At the top
it is ``scan_in[14]`` into ``u_slice7`` under the top's 500 ps scan budget.
Both moved with the new placement; no path class failed.

``make check-bank-gates`` at 1.0 GHz (``runs/r36/bank_gates_1ghz.txt``):

.. code-block:: text

   gate u_rec_bank0.u_clock_gate.u_icg  SS max slack: gating check 257.6 ps, bank read 272.7 ps, bank inputs 143.9 ps; bank clock +9.0 ps against the registers' mean
   gate u_rec_bank1.u_clock_gate.u_icg  SS max slack: gating check 228.7 ps, bank read 273.2 ps, bank inputs 122.4 ps; bank clock +6.4 ps against the registers' mean
   gate u_rec_bank1.u_clock_gate.u_icg  FF min slack: gating check 119.6 ps, bank read 191.1 ps, bank inputs  15.1 ps; bank clock +3.6 ps against the registers' mean

The tree builder balanced each bank's clock pin through its gate to within
9 ps of the registers' mean, so the banks' read paths kept their slack.
The check fails on release 1.4's slice, which has no bank gate, and with a
margin of 150 ps.

3. What failed or was left unchecked
====================================

CI on the first commit of this layout failed two of 43 steps, the spare
report and its fault test, because the top's expected cluster count was
release 1.3's 15, and the layout placed 14 (``3d5aeb4`` sets 14). Every
other step passed. No leakage or hold-buffer change was run, since the
breakdown put their whole power at 0.12 and 0.33 mW (run R35).
