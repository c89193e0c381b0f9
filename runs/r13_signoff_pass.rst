..
   ==========================================================================
   r13_signoff_pass.rst  Both levels signed off by make signoff
   ==========================================================================

===========================================
R13  Both levels signed off by make signoff
===========================================

``make signoff`` was run at commit ``d48f8be``, with the top's
configuration fixes of run R12, the testbench's per-slice phase and the
record of R12 in ``runs/signoff.csv``. It took 96 minutes: 25 for the
slice's sign-off, 69 for the top's and 2 for the project's checks. Both
levels gave SIGNOFF PASS, and no step failed.

The slice passed 28 checks, the top 30, each run judging its record
against ``runs/signoff.csv`` within 2%. The checks that do not apply are
frozen (nothing is frozen), antenna (the kit has no antenna rules),
rebuilt (no committed view is compared), faults (no planted fault), and at
the slice levels and goals. The last lines of the two reports read as
below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1516 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rdv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   PASS  drc          3 of 3 items passed, 4154 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rdv_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The main figures of both runs are given below.

=============================  ==========================  ==========================
Figure                         rdv_slice                   rdv_top
=============================  ==========================  ==========================
Setup at SS                    +41.1 ps                    +100.3 ps, slice views
Hold at FF                     +12.0 ps                    +6.4 ps, slice views
Clock skew, port skew          10.1 ps, 5.8 ps             14.2 ps, 5.5 ps
Clock slew at TT               30.8 ps                     25.4 ps
Static IR drop                 0.109%                      1.45% VSS, 1.08% VDD
Power at TT, workload          19.75 mW                    159.9 mW
DRC markers, LVS               none, clean                 none, clean
Lines, branches covered        99.3%, 99.5%                99.3%, 99.3%
Mutants caught, all, control   93.3%, 95%                  93.3%, 95%
Utilization                    55.3%                       59.7%, slices included
Cells of all levels            8,559                       71,886
=============================  ==========================  ==========================

The project's checks passed as in R12. Flat timing gave func SS setup
+33.66 ps and FF hold +9.17 ps in both modes, the scan shift passed on all
19 routed chains, the latency was 9 cycles, all six netlists held only
approved cells, the hold buffers took 2.92% and 3.05% of cell area, and
both routed floorplans passed.

The top's mutation draw left three survivors, listed in the README with
their reasons. The fakeram macros were taken as their LEF pins, since the
kit ships no layout for them, and one set of RC rules served every corner.
