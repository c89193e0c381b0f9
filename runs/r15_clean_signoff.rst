..
   ==========================================================================
   r15_clean_signoff.rst  make signoff from a clean checkout
   ==========================================================================

=========================================
R15  make signoff from a clean checkout
=========================================

``make signoff`` was run in a fresh clone of commit ``cf81c3d`` with an
empty build folder and an environment holding only ``PATH``, ``HOME``,
``FLOW_HOME`` and ``PDK_ROOT``. It synthesized, placed and routed both
levels and wrote their GDS and the slice's views in under three minutes,
then ran the sign-off command on the slice (1347 s) and on the top
(3671 s), and then the project's checks. It took 88 minutes 27 seconds in all.

Both levels gave SIGNOFF PASS, and no step failed. The routed DEF and GDS
of both levels were byte-identical to those that run R13 signed off, so
every figure of R13 stands for this run too.
