..
   ==========================================================================
   r31_release.rst  Release run of release 1.3
   ==========================================================================

=================================
R31  Release run of release 1.3
=================================

R31 is ``make release`` with 8 sign-off cores on a clean clone of commit
``a5063a6`` with an empty build folder. It built both levels of the
spare-cell base, signed off ``rdv_slice``, ``rdv_top``, ``rdv_slice_1ghz``
and ``rdv_top_1ghz`` under the release bars, ran every project check of
``make signoff``, the saturation proof and directed run included, and
built the hand-off views with the four reports. It took 74 minutes, beside
a CI run on another clone.

.. code-block:: text

   SIGNOFF PASS rdv_slice: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rdv_top: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rdv_slice_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rdv_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
   0 steps failed
   signoff rdv_top   PASS, release True, 85 inputs, 0 changed since the run
   signoff rdv_top_1ghz PASS, release True, 85 inputs, 0 changed since the run

Each run's record check compared its figures with those of run R30 in
``runs/signoff.csv`` within 2% and passed (20 items for the slice, 24 for
the top). The routed DEF and GDS of both levels came out byte for byte as
in the build of run R30, so every figure of run R30 holds for this build.
The checksums are listed below.

=====================================  ====================================================================
File                                   SHA-256
=====================================  ====================================================================
``build/rdv_slice/final.def``          ``1da719a5f5c9351dd19f5e5e54cd5356bd89d24280dddab2ff7d5b3940fef612``
``build/rdv_slice/final.gds``          ``bf786c45d3bba527c605cc9acae0850b2c17092a69f26ea0442d3e9c1de1a65c``
``build/rdv_top/final.def``            ``65597a85f4428a03e23f20eaf927c8b54073cccacf6d53ff819ab68c0bd832e3``
``build/rdv_top/final.gds``            ``1840ece7ddadc3efac08aeeb50494c704b3db631e93efdf2fcf4a428c859a67d``
=====================================  ====================================================================

The step summary, the check lines of each run and the view step's lines
are kept in ``runs/r31/``. ``make check-views`` and the fault tests were
not part of the release run. CI on a clean clone of ``a5063a6`` passed 37
of 38 steps in 22 minutes beside this run: the spare report's fault test
failed its unplaced case, whose damage matched no line once the clusters
were placed FIRM. Commit ``51443f1`` mends the test, and CI then passed 38
of 38 steps in 22 minutes, ``make check-views`` among them.
