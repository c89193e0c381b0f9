..
   ==========================================================================
   r39_release.rst  Release run of release 1.6
   ==========================================================================

==================================================
R39  Release run of release 1.6, refused its views
==================================================

R39 ran ``make release`` on a clean clone of commit ``6f2b7ff`` with an
empty build folder and 8 sign-off cores. It built both levels, gave
SIGNOFF PASS in the four configurations under the release bars, each
judging its figures against R38's within 2%, and ran every project check.
The whole run took 64 minutes, beside a CI run on another clone of the same
commit, which passed 44 of 44 steps in 24 minutes.

.. code-block:: text

   SIGNOFF PASS rdv_slice: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rdv_top: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rdv_slice_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rdv_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

The routed DEF, GDS and netlist of both levels came out byte for byte as in
run R38. Of the 26 steps besides the sign-off runs, 25 passed, and
``rate_bankstall`` failed with R38's figures (882.4 per mille at 248
stalled transfers a slice), as ``signoff/pending`` lists. ``make views
RELEASE=1`` builds release views only when every project check passes, so
it refused them:

.. code-block:: text

   signoff rdv_top   PASS, release True, 85 inputs, 0 changed since the run
   FAIL  build/signoff/summary.txt: the project checks did not all pass
   FAIL  release views need the reports of a sign-off run on these very files

``make check-views`` then built the views without the release demand, with
the four release-mode reports and the failing summary, and passed on them
(``runs/r39/views.txt``). ``make release`` therefore ended with a failure,
as its summary gives:

.. code-block:: text

   sign-off    FAIL
   views       FAIL
   view checks pass

Release 1.6 is thus signed off at every level and grade, and is not a
complete release while the rate target is missed. Nothing else failed or
was left out of the run.
