..
   ==========================================================================
   r14_ci_clean.rst  CI from a clean clone with both levels routed
   ==========================================================================

==================================================
R14  CI from a clean clone with both levels routed
==================================================

``.ci/run`` was run in a fresh clone of commit ``8be7e6f`` with an empty
build folder and an environment holding only ``PATH``, while the top's
sign-off of run R13 ran beside it. ``make ci`` passed all 22 steps in 18
minutes 17 seconds of wall time. The steps and their times are listed
below.

=============  =========  ==============================================================
Step           Time (s)   Result
=============  =========  ==============================================================
lock           2          both locked files equal
bench_slice    119        11 runs pass; event and hot rate 1000, latency 9, sweep 865 ns
mutants_top    373        28 of 30 and 19 of 20 caught at the top's draw
reset_xcheck   1          no unknown control output after reset
latency        9          9 cycles against 10
coverage       198        both levels at 99.3% of lines or more
view           0          restricted view, built by the bench step
synth          7          both levels, no cell off the list
place_slice    15         slice through detailed placement
placed_slice   2          no unmatched query, unconstrained endpoint or open supply
cells_placed   0          no cell off the list in the placed slice
equiv_slice    7          placed slice netlist equal to the RTL
floorplan      4          floorplan and scan targets held
early_slice    63         SIGNOFF PARTIAL, constraints and taps pass
early_top      68         SIGNOFF PARTIAL on the routed slice's views
scan_shift     18         all 19 placed chains shift
route          107        both levels to GDS
flat_timing    33         func SS +33.66 ps, FF hold +9.17 ps, shift FF +9.17 ps
scan_routed    28         all 19 routed chains shift
cells_routed   5          six netlists, no cell off the list
hold_buffers   1          2.92% slice, 3.05% top
floorplans     37         routed slice 43 checks, top 76, none failed
=============  =========  ==============================================================

The clone's routed DEF and GDS of both levels were byte-identical to those
of the build that run R13 signed off, as they had been in the clean clone
of commit ``1969266``.
