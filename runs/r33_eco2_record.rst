..
   ==========================================================================
   r33_eco2_record.rst  Recorded sign-off of the eco2 top at both grades
   ==========================================================================

===================================================
R33  Recorded sign-off of the eco2 top, both grades
===================================================

R33 is ``signoff run signoff/rdv_top_eco2.toml --record`` and the same for
``rdv_top_eco2_1ghz``, each with 4 jobs, side by side on the build of run
R32 (layout of commit ``285bd53``). Each wrote its 22 main figures to
``runs/signoff.csv``, the first rows of the two configurations, so that
the release run's record check has figures to compare. Both passed every
check.

.. code-block:: text

   SIGNOFF PASS rdv_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS rdv_top_eco2_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

The check lines of both runs are kept in ``runs/r33/``.

1. Figures
==========

The ECO top's figures are those of release 1.3's top in run R30, since the
ECO's path is not the worst of any check.

=====================  ============  ============  ============
Figure                 900 MHz       1.0 GHz       R30, 1.0 GHz
=====================  ============  ============  ============
Setup at SS            +154.9 ps     +43.9 ps      +43.9 ps
Hold at FF             +13.8 ps      +13.8 ps      +13.8 ps
Static IR drop, VDD    see below     1.75%         1.75%
Cells of the netlist   3,534         3,534         3,512
Cell area              974.24 um2    974.24 um2    974.24 um2
Mutants, all, control  93.3%, 95%    93.3%, 95%    93.3%, 95%
Coverage, lines        99.274%       99.274%       99.27%
Frozen figures         0, 0, 0, 0,   0, 0, 0, 0,   --
                       26 nets       26 nets
=====================  ============  ============  ============

The netlist has 22 more cells than release 1.3's, because synthesis of the
patched RTL builds the new term; the routed layout has the same cells.

The power check counts each slice with the power of the slice's own
sign-off run, and takes the newest such report. The two runs ran after
the slice's 1.0 GHz run of the build, so the 900 MHz run counted 21.89 mW
a slice and gave 177.5 mW for the block and 1.75% of IR drop. With the
900 MHz slice report's file date set newest (``touch``), ``--record --only
power`` gave 160.23 mW,
the figure that is recorded for the 900 MHz top, and that the release run,
which signs off each slice just before its top, measures again.

2. Mutants
==========

The mutation check drew its 30 mutants, 20 of them in control logic, from
the whole patched RTL, at the same seed in both runs. None lies in the new
term (``saturated`` in ``rdv_counters``, ``reg_saturated`` in
``rdv_axi_slave``), so no drawn mutant of the change needs the proofs or
the directed run to kill it. The three survivors are those of release 1.3
(README, section 5).
