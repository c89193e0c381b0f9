..
   ==========================================================================
   r29_release.rst  Release run of release 1.2
   ==========================================================================

=================================
R29  Release run of release 1.2
=================================

R29 is ``make release`` with 8 sign-off cores on a clean clone of commit
``d2e5daa`` with an empty build folder. It rebuilt release 1.1's slice and
top from their own files, applied the saturating-counter ECO, signed off
``rdv_slice``, ``rdv_top_eco1``, ``rdv_slice_1ghz`` and
``rdv_top_eco1_1ghz`` under the release bars, ran every project check of
``make signoff`` and built the hand-off views with the four reports. It
took 95 minutes.

.. code-block:: text

   SIGNOFF PASS rdv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rdv_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rdv_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rdv_top_eco1_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
   0 steps failed
   signoff rdv_top_eco1 PASS, release True, 85 inputs, 0 changed since the run
   signoff rdv_top_eco1_1ghz PASS, release True, 85 inputs, 0 changed since the run

Each run's record check compared its figures with ``runs/signoff.csv``
within 2% and passed (20 items for a slice, 24 for an ECO top). The
rebuilt slice and top of release 1.1 matched the checksums of runs R26 and
R27 (``make check-eco1-base``), and the ECO top's DEF and GDS came out
byte for byte as in run R28, so every figure of run R28 holds for this
build. The checksums are listed below.

=====================================  ====================================================================
File                                   SHA-256
=====================================  ====================================================================
``build/rdv_slice/final.def``          ``d13409fc50d7ff55fd457c06fff04bd57ae5c59b0c20065d2ad6b2476ab1ccbf``
``build/rdv_slice/final.gds``          ``0a56bb29aaaed97b403fce136d4cc0e337de29e2dd0d73f15b277c88468f2c8f``
``build/rdv_top/final.def``            ``e71df576eb2c67e589b77a04c9f8f4e8fa445d8366afa32d7476046e6e994b86``
``build/rdv_top/final.gds``            ``08c30758944985f3a232ec63c4eef13cf3d56fd5cabfa8186b60bdeb1ef3acf9``
``build/eco1/rdv_top/final.def``       ``9bb362f43927d0d239d40566f63d580bb7e490ed208f822d5ba863116d4530b6``
``build/eco1/rdv_top/final.gds``       ``5cc79adfa633b089a61aab041f4416b157aa89d66df3613bd4c7e758680c0199``
=====================================  ====================================================================

The step summary, the check lines of each run and the view step's lines
are kept in ``runs/r29/``. ``make check-views`` was not part of the
release run; it passed at both grades on the same ECO top's views in the
build of run R28. CI passed 39 of 39 steps on a clean clone of ``d2e5daa``
in 29 minutes, beside this run.
