..
   ==========================================================================
   index.rst  Table of layout runs
   ==========================================================================

==========
Run record
==========

Every run that decided something is listed below, with the commit whose
files it ran and the stage it reached. Setup is at SS and hold at FF, both
with the 5% derates and the specification's uncertainty. Figures before the
clock tree use ideal clocks and placement parasitics, and figures after
final extraction use the extracted parasitics. Overflow is the number of
tracks by which the global route ended over the derated capacity. Area is
standard-cell area unless the row says otherwise.

====  ==========  =========  =============  ========  ========  =========  ========  =====  =========================
Run   Level       Commit     Stage reached  WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area
====  ==========  =========  =============  ========  ========  =========  ========  =====  =========================
R0    rdv_top     (trial)    detail place   -59       -170      --         --        --     trial, stand-in slice
R1    rdv_slice   7ec321a    detail place   +89       0         --         0         --     5,003 um2 with macros, 54.6%
R2    rdv_top     7ec321a    detail place   +69       0         --         0         --     77,756 um2 with slices, 59.7%
R3    rdv_slice   fbbf2f2    final          +33.8     0         +12.3      0         0      1,522 um2, hold buffers 2.9%
R4    rdv_slice   fbbf2f2    sign-off       +41.1     0         +12.0      0         0      1,522 um2; SIGNOFF FAIL, 7 checks
R5    rdv_top     e0ae94d    final          +1.6      0         +6.3       29,116    0      856.5 um2; 10 pins over slew
R6    both        97c445d    CI, clean      --        --        --         --        --     14 of 14 steps
R7    rdv_slice   366dadf    sign-off       +41.1     0         +12.0      0         0      SIGNOFF FAIL, 2 stale rows
R8    rdv_slice   cc8b5b8    sign-off       +41.1     0         +12.0      0         0      SIGNOFF PASS
R9    both        fa6c127    CI, clean      --        --        --         --        --     14 of 14 steps
R10   rdv_top     72a8906    final          +104.7    0         +8.0       15        0      823.0 um2; port buffer, removal
R11   rdv_top     b1547a0    final          +101.1    0         +8.4       15        0      824.4 um2; flat +33.7, +9.2
R12   both        1969266    sign-off       +100.3    0         +6.4       15        0      slice PASS, top FAIL, 2 checks
R13   both        d48f8be    sign-off       +100.3    0         +6.4       15        0      SIGNOFF PASS at both levels
R14   both        8be7e6f    CI, clean      --        --        --         --        --     22 of 22 steps
R15   both        cf81c3d    sign-off       +100.3    0         +6.4       15        0      clean checkout, PASS at both
R16   both        f3b7b89    final          +98.0     0         +9.9       4         0      compact outline, 98,940 um2
R17   both        f3b7b89    CI, clean      --        --        --         --        --     23 of 23 steps
R18   rdv_slice   f3b7b89    sign-off       +60.8     0         +11.9      9         0      SIGNOFF PASS, compact outline
R19   both        5280cc5    sign-off       +105.0    0         +8.8       4         0      SIGNOFF PASS at both levels
R21   both        0117388    sign-off       +142.3    0         +5.3       --        0      PASS at both, 2 project checks fail
R22   both        c26dacd    release        +126.3    0         +17.6      --        0      release 1.0, PASS at both levels
R23   both        c26dacd    timing         -44.2     --        +7.2       --        --     release 1.0 at 1.0 GHz; flat -59.8
R24   rdv_slice   07909e2    timing         +39.3     0         +16.6      0         --     1.0 GHz; view min period 930.9 ps
R25   rdv_top     07909e2    timing         +20.2     0         +16.8      0         --     1.0 GHz; rst_n planned, 494 ps
R26   both        5d7250e    sign-off       +18.9     0         +12.6      --        0      PASS at both grades, both levels
R27   both        180eee0    release        +18.9     0         +12.6      --        0      release 1.1, PASS, both grades
R28   eco1 top    1deb114    sign-off       +18.6     0         +12.8      --        0      ECO, 72 cells, PASS both grades
R29   both        d2e5daa    release        +18.6     0         +12.8      --        0      release 1.2, PASS, both grades
R30   both        82417e4    sign-off       +26.4     0         +10.2      --        0      spare base, PASS, both grades
R31   both        a5063a6    release        +26.4     0         +10.2      --        0      release 1.3, PASS, both grades
R32   eco2 top    285bd53    sign-off       +43.9     0         +13.8      --        0      ECO, 11 spares, no record
R33   eco2 top    285bd53    sign-off       +43.9     0         +13.8      --        0      recorded, PASS both grades
R34   both        0e8e172    release        +26.4     0         +10.2      --        0      release 1.4, PASS, both grades
R35   both        0e8e172    power report   --        --        --         --        --     R34's power, by class and unit
R36   both        a5571db    sign-off       +18.0     0         +12.5      --        0      gated banks, PASS both grades
R37   both        64a2ee8    release        +18.0     0         +12.5      --        0      release 1.5, PASS, both grades
R38   both        03fb7c0    sign-off       +18.0     0         +12.5      --        0      core reset, PASS both grades
R39   both        6f2b7ff    release        +18.0     0         +12.5      --        0      release 1.6, PASS, rate fails
====  ==========  =========  =============  ========  ========  =========  ========  =====  =========================

Each run has a record of its own in this folder, titled by its run number.

Rows R12 and R13 give the top's figures; the slice's are those of R8.
From R23 on, the figures are those of the 1.0 GHz grade unless the row
says otherwise; R23's WNS is the slice's own at the grade's budgets, on
the release 1.0 layout.

The RTL is frozen at commit ``72a8906``. Runs R10 to R14 ran that RTL, and
a later change to ``rtl/`` needs a reason from a report, a review or a
failing test, written in its commit message. In R28 and R29 the top is
the ECO top of ``eco1``, built from release 1.1's routed top and the
patched copy of the RTL, and their rows give the ECO top's figures. From
R30 on, both levels are release 1.3's new base with spare cells, whose
RTL holds the saturating counters, and the row gives the slice's figures
at 1.0 GHz, its tightest. R32 and R33 give the 1.0 GHz figures of the ECO
top of ``eco2``, made with metal and vias on release 1.3's top, and R34
the slice's again in the release of that top. R35 reads R34's power
reports, and from R36 on both levels are release 1.5's base layout with
gated bank clocks. From R38 on the top is a new layout, in which
``rst_n`` no longer reaches the AXI slave, over release 1.5's slice.
