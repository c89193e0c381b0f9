..
   ==========================================================================
   r37_release.rst  Release run of release 1.5
   ==========================================================================

===============================
R37  Release run of release 1.5
===============================

R37 is ``SIGNOFF_CORES=8 make release`` on a clean clone of commit
``64a2ee8`` with an empty build folder, after CI had passed 43 of 43 steps
on a clean clone of the same commit in 35 minutes. It rebuilt both levels,
signed off ``rdv_slice``, ``rdv_top``, ``rdv_slice_1ghz`` and
``rdv_top_1ghz`` under the release bars, each slice before the top of its
grade and each top after the slice view's minimum-period check, ran the
project checks, and built and checked the hand-off views. It took 107
minutes, beside the CI run for its first 35 (``runs/r37/summary.txt``).

.. code-block:: text

   SIGNOFF PASS rdv_slice: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rdv_top: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rdv_slice_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rdv_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
   0 steps failed

Each run judged its figures against run R36's rows in
``runs/signoff.csv`` within 2%, and both power goals passed. ``make views
RELEASE=1`` accepted the four reports as release runs on the very files
handed off, and ``make check-views`` passed (``runs/r37/views.txt``). The
routed DEF, GDS and netlist of both levels came out byte for byte as in
run R36.

1. Figures
==========

Every figure of the four runs equals run R36's but the top's power. The
top read 100.01 mW at 900 MHz and 110.87 mW at 1.0 GHz, 0.013 mW more than
R36 in its own cells, with the same layout, parasitics and activity.
Sign-off's own timing model of the slice, which it writes for the top's
power run, had different table indices in the two runs.

======================  ==============  ==============
Figure                  900 MHz         1.0 GHz
======================  ==============  ==============
block power, goal       100.01 mW,      110.87 mW,
                        144.2 mW        159.98 mW
slice power             12.22 mW        13.54 mW
slice setup / hold      +65.7 / +12.5   +18.0 / +12.5
                        ps              ps
top setup / hold        +142.8 / +10.4  +31.8 / +10.4
                        ps              ps
IR drop, slice / top    0.075% /        0.083% /
                        0.98%           1.09%
======================  ==============  ==============

The project checks of ``make signoff`` all passed, among them flat timing,
the routed scan chains, the bank gates, the clock balance, the spare report
and the port budgets at both grades (``runs/r37/summary.txt``). The bank
miter is a CI step and not part of the release run.
