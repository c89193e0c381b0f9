..
   ==========================================================================
   r22_release.rst  Release 1.0 from a clean clone
   ==========================================================================

===================================
R22  Release 1.0 from a clean clone
===================================

R22 is ``make release`` on a clean clone of commit ``c26dacd`` with an
empty build folder and 8 sign-off cores (``SIGNOFF_CORES=8``). It rebuilt
both levels from the RTL, ran both levels' sign-off with the release bars
(``signoff run --release``), compared their figures with
``runs/signoff.csv``, ran every project check and built the views with
``make views RELEASE=1``. The routed DEF of both levels came out byte for
byte as in the build of commit ``acb0349``. CI ran beside it on another
clean clone of ``c26dacd`` and passed 27 of 27 steps.

The release summary (``build/release/summary.txt``) read as below.

.. code-block:: text

   commit      c26dacdb5233ce3881affbe1d75de4217acfe7c2
   wall time   49 min 32 s
   sign-off    pass
   views       pass
   signoff_slice          pass     887 s  signoff run signoff/rdv_slice.toml --release -j 8 ...
   signoff_top            pass    1803 s  signoff run signoff/rdv_top.toml --release -j 8 ...
   SIGNOFF PASS rdv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rdv_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   0 steps failed

The verdict lines of each check, as the sign-off printed them, are kept in
``runs/r22/``, beside the release summary.

The main figures are given below with those of R19, the last whole
sign-off before the release race was fixed.

=====================================  ===========================  ===========================
Item                                   R19 (``5280cc5``)            R22 (``c26dacd``)
=====================================  ===========================  ===========================
die area, top                          98,941 um2                   98,941 um2
slice outline                          101.088 x 94.500 um          101.520 x 94.500 um
slice setup SS / hold FF               +60.8 / +11.9 ps             +65.5 / +7.2 ps
top setup SS / hold FF, slice views    +105.0 / +8.8 ps             +126.3 / +17.6 ps
flat func setup SS / hold FF           +86.1 / +9.1 ps              +51.2 / +13.7 ps
clk_axi against clk, SS / FF           +0.5 / -4.4 ps               +0.0 / -2.8 ps
clock skew / slew, top                 19.6 / 20.4 ps               15.6 / 19.0 ps
static IR drop, slice                  0.110%                       0.110%
static IR drop, top                    1.59% VSS, 1.58% VDD         1.55% VSS, 1.58% VDD
power at TT, slice / block             19.70 / 159.5 mW             19.73 / 160.0 mW
hold buffers, slice / top              3.59% / 3.83%                3.16% / 4.63%
mutants caught, both levels            93.3% and 95%                93.3% and 95%
coverage, top (lines / branches)       99.3% / 99.3%                99.3% / 99.3%
mass-stall sweep                       not run                      1,182 ns
=====================================  ===========================  ===========================

The record check passed at both levels (20 and 24 items): every figure of the slice and of
the top lay within 2% of ``runs/signoff.csv``, whose rows came from the
partial runs on ``acb0349`` and, for the top's power, from R19. The
mutation check of the top left two survivors of the general draw and one
of the control draw, as listed in the README's open items.

Not run here: the flow's TT timing models are written but not read by any
check, and the formal tasks outside ``make formal`` (specification,
section 4.7) were not run again.
