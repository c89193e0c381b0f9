..
   ==========================================================================
   r23_grade_gap.rst  Release 1.0 timed at 1.0 GHz, before any change
   ==========================================================================

==================================================
R23  Release 1.0 layout timed at the 1.0 GHz grade
==================================================

R23 times the routed layout of release 1.0 (commit ``c26dacd``, the same
DEF bytes as run R22) under the 1.0 GHz constraints of commit ``bf7e8a4``,
before any layout change. It measured the gap that the grade had to close.

Sign-off's timing group (``signoff run ... --only timing``) gave, at
1.0 GHz and with the 900 MHz slice budgets still in place:

.. code-block:: text

   rdv_slice_1ghz  fail setup/func/SS: -0.045454 ns, rtx_grant to u_activity.g_group[14].flags[29]; 175 of 4267 endpoints miss
                   fail output_setup/func/SS: -0.010364 ns, u_arbiter.init_done to init_done
   rdv_top_1ghz    fail min_period/func/SS: -0.05963 ns, u_slice0/clk; 8 of 8 endpoints miss
                   setup_slack_ns=0.015332 hold_slack_ns=0.017643

With the 1.0 GHz budgets of the specification, section 5.6, only the
merge logic missed in the slice's own run:

.. code-block:: text

   fail setup/func/SS: -0.044218 ns (at least 0), u_pipe.r_use_read to u_pipe.m_code[0]; 87 of 4267 endpoints miss

Flat timing at 1.0 GHz (``scripts/flat_timing`` with ``GRADE=1ghz``):

.. code-block:: text

   func   SS     setup    -59.84    -23276.27    1192            22          24      0     6.9  FAIL
   func   FF     hold      13.74         0.00       0            22          24      0     6.5  PASS

The slice's view gives a minimum period of 1,059.63 ps at SS, with no
reconvergence credit, which is the flat figure.

The layout tool's timer (``scripts/path_classes.tcl``, run on the release
build with the grade's constraints) gave the slack of each path class and,
with ``CLASS_SET=ports``, of each group of slice pins from both sides.
The specification, section 5.6, tabulates both and derives the slice's
1.0 GHz budgets from the second. Its worst merge path ran from
``r_use_read`` (24 loads) through a 64-load ``BUFx12f`` and 27 more cells to
``m_code[0]``, with the launch clock at 152.3 ps and the capture clock at
125.4 ps. SLVT cells were 328 of 10,026 in the slice.
