..
   ==========================================================================
   r26_signoff.rst  Whole sign-off of both grades on one layout
   ==========================================================================

================================================
R26  Whole sign-off of both grades on one layout
================================================

R26 is ``make signoff`` with ``SIGNOFF_RECORD=1`` and 8 sign-off cores on
the layout of commit ``5d7250e`` (the files of commit ``daf2801``, whose
later commits add checks and documents). It ran the sign-off of
``rdv_slice`` and ``rdv_top`` at 900 MHz and of ``rdv_slice_1ghz`` and
``rdv_top_1ghz`` at 1.0 GHz, each top after the slice view's minimum-period
check, and then every project check at both grades, in 90 minutes. Each
run wrote its figures to ``runs/signoff.csv``. A first start was stopped
after the slice's 900 MHz pass, when the slice's outline was found to have
shrunk (run R25, try e), and a second one at once, when a picture build in
the same folder raced it on a stamp file.

.. code-block:: text

   SIGNOFF PASS rdv_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rdv_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rdv_slice_1ghz: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rdv_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   0 steps failed

The step summary and the verdict lines of each check are kept in
``runs/r26/``. The main figures:

=====================================  ===========================  ===========================
Item                                   900 MHz                      1.0 GHz
=====================================  ===========================  ===========================
slice setup SS / hold FF               +70.8 / +14.2 ps             +44.3 / +14.2 ps
top setup SS / hold FF, slice views    +129.9 / +12.6 ps            +18.9 / +12.6 ps
flat func setup SS / hold FF           +146.6 / +6.4 ps             +35.6 / +6.4 ps
slice view minimum period at SS        931.1 ps                     931.1 ps
clk_axi against clk, SS / FF           +6.4 / -0.0 ps               +6.4 / -0.0 ps
clock skew / slew, top                 12.3 / 18.7 ps               12.3 / 18.7 ps
static IR drop, slice VDD / VSS        0.111% / 0.109%              0.123% / 0.121%
static IR drop, top VDD / VSS          1.58% / 1.55%                1.75% / 1.72%
power at TT, slice / block             19.73 / 159.95 mW            21.89 / 177.45 mW
hold buffers, slice / top              5.90% / 6.57%                same
SLVT share, slice / top                3.5% / 10.3%                 same
=====================================  ===========================  ===========================

The worst 1.0 GHz path of the slice runs from ``scan_in[1]`` to an ``SI``
pin behind two hold buffers, under the 740 ps scan budget; the merge
registers keep +85.0 ps. The top's worst runs from ``scan_in[14]`` to
``u_slice7/scan_in[0]``, under the top's 500 ps scan port budget. The
static drop at 1.0 GHz comes from the scaled macro power (3.34 and
1.34 mW), which the plan put at about 1.76% for the top.
