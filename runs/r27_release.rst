..
   ==========================================================================
   r27_release.rst  Release 1.1 from a clean clone
   ==========================================================================

===================================
R27  Release 1.1 from a clean clone
===================================

R27 is ``make release`` on a clean clone of commit ``180eee0`` with an
empty build folder and 8 sign-off cores (``SIGNOFF_CORES=8``). It rebuilt
both levels from the RTL, ran the sign-off of both grades at both levels
with the release bars (``signoff run --release``), each top after the
slice view's minimum-period check, compared every run's figures with
``runs/signoff.csv``, ran every project check at both grades and built the
views with ``make views RELEASE=1``. The routed DEF and GDS of both levels
came out byte for byte as in the build of run R26. CI ran beside it on
another clean clone of ``180eee0`` and passed 33 of 33 steps in 26 minutes.

The release summary (``build/release/summary.txt``) read as below.

.. code-block:: text

   commit      180eee04ff63b7349f7cde31784f7a4588abdfb4
   wall time   99 min 15 s
   sign-off    pass
   views       pass
   signoff_slice          pass     989 s  signoff run signoff/rdv_slice.toml --release -j 8 ...
   signoff_top            pass    1973 s  signoff run signoff/rdv_top.toml --release -j 8 ...
   signoff_slice_1ghz     pass     829 s  signoff run signoff/rdv_slice_1ghz.toml --release -j 8 ...
   signoff_top_1ghz       pass    1756 s  signoff run signoff/rdv_top_1ghz.toml --release -j 8 ...
   SIGNOFF PASS rdv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rdv_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rdv_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rdv_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   0 steps failed

The record check passed in every run (20 figures for each slice and 24 for
each top, within 2% of R26's). ``make views RELEASE=1`` found each of the
four reports passed, a release run, and its judged files unchanged. The
full summary and the verdict lines of each check are kept in
``runs/r27/``. The figures equal those of run R26 (``runs/r26_signoff.rst``
and the README).
