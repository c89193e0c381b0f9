..
   ==========================================================================
   r30_base13.rst  Whole sign-off of the spare-cell base, both grades
   ==========================================================================

===================================================
R30  Whole sign-off of the spare-cell base layout
===================================================

R30 is ``make signoff`` with ``SIGNOFF_RECORD=1`` and 8 sign-off cores on
the files of commit ``82417e4``, the first layout of release 1.3: the RTL
with the saturating counters folded in, spare clusters at both levels, the
scan budgets derived again and a frozen table in each configuration. It
built both levels, ran the sign-off of ``rdv_slice`` and ``rdv_top`` at
900 MHz and of ``rdv_slice_1ghz`` and ``rdv_top_1ghz`` at 1.0 GHz, each top
after the slice view's minimum-period check, and then every project check
at both grades, in 84 minutes. Each run wrote its figures to
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS rdv_slice: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rdv_top: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS rdv_slice_1ghz: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rdv_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   0 steps failed

The step summary, the verdict lines of each check, the spare report, the
budget check and the path classes are kept in ``runs/r30/``.

1. Closure
==========

The layout went to GDS six times in the closure, about three minutes
each, the last of them the layout of this run, and each was judged with
the project's checks:

* The first placed the clusters by rows alone. The spare report failed at
  the top, where the AXI reset synchronizer, placed in the channel between
  the third and fourth columns, lay 56 um from every cluster, and the
  floorplan and scan checks counted the spare flops as scan flops off the
  chains. The stage now clears fixed cells, halos and blockages, snaps to
  the site grid, places clusters FIRM and adds clusters beside the farthest
  register until every register is within 25 um. Both checks leave the
  spare flops out and fail if one is on a chain.
* The new budget check found the 900 MHz scan budgets short on the top's
  side (700 and 750 ps against 763.3 and 768.8 ps), and ``scan_out`` at
  1.0 GHz (760 against 768.8 ps). The scan budgets went to 780 and 790 ps,
  then 776 and 800 ps, with the top's part of ``scan_in`` moving between
  756.4 and 774.7 ps from one top layout to the next.
* At 784 ps the slice's part of ``scan_in`` came out at 186.2 ps and the
  slice missed by 13.8 ps at sign-off (``--only slack``). Its path held
  three hold buffers, with +29.9 ps of hold at FF against a 22 ps margin.
  The slice's scan inputs are now repaired for hold against a 12 ps
  minimum input delay, which took the part to 146.0 ps; sign-off then read
  +26.4 ps setup and +10.2 ps hold at 1.0 GHz.

2. Figures
==========

The main figures of the run are given below, with release 1.1 (run R26)
for comparison.

=====================================  ===========================  ===========================  ==========================
Item                                   900 MHz                      1.0 GHz                      Release 1.1, 1.0 GHz
=====================================  ===========================  ===========================  ==========================
slice setup SS / hold FF               +63.9 / +10.2 ps             +26.4 / +10.2 ps             +44.3 / +14.2 ps
top setup SS / hold FF, slice views    +154.9 / +13.8 ps            +43.9 / +13.8 ps             +18.9 / +12.6 ps
flat func setup SS / hold FF           +180.1 / +5.6 ps             +69.1 / +5.6 ps              +35.6 / +6.4 ps
flat shift hold FF                     +5.6 ps                      +5.6 ps                      +6.4 ps
clk_axi against clk, SS / FF           -5.7 / -0.7 ps               same                         +6.4 / -0.0 ps
clock skew / slew, top                 12.6 / 20.8 ps               same                         12.3 / 18.7 ps
static IR drop, slice / top            0.111% / 1.58%               0.123% / 1.75%               0.123% / 1.75%
power at TT, slice / block             19.73 / 160.23 mW            21.89 / 177.76 mW            21.89 / 177.45 mW
slice utilization, routed              55.9%                        same                         55.6%
hold buffers, slice / top              5.34% / 4.79%                same                         5.90% / 6.57%
SLVT share, routed slice / top         5.4% / 12.3%                 same                         3.5% / 10.3%
mutants, all / control                 93.3% / 95%                  same                         93.3% / 95%
coverage, lines, slice / top           99.33% / 99.27%              same                         99.27% or better
=====================================  ===========================  ===========================  ==========================

The slice's worst path at 1.0 GHz is ``scan_in[1]`` to ``u_pipe.a_mask[7]``
under the 784 ps budget, and at 900 MHz ``rtx_grant`` into the scanner's
count. The top's worst at 1.0 GHz runs from ``scan_in[7]`` to
``u_slice3``, on the slice view. Hold in the slice is the ``scan_in[0]``
path at +10.2 ps, the 22 ps margin less the 12 ps credit. The frozen check
of all four configurations passed ``pins``, ``pin_order`` and ``outline``
with 0 changes against release 1.0's layout of each level.

3. Spare cells
==============

The spare report of each level (``runs/r30/spares.txt``) gives the
figures below.

===================================  ===================  ===================
Item                                 ``rdv_slice``        ``rdv_top``
===================================  ===================  ===================
clusters                             9                    15
spare cells                          135                  225
spare area                           15.75 um2            26.24 um2
share of the level's cell area       1.00%                2.77%
largest distance, over the kinds     20.89 to 21.69 um    24.34 to 24.81 um
95th percentile, over the kinds      17.11 to 17.39 um    22.12 to 22.46 um
limit                                25 um                28 um
===================================  ===================  ===================

The slice's farthest register is ``u_scanner.path_mask[7]``, 21.69 um from
the nearest inverter, and the top's ``u_egress.egress_sts_data[9]``,
24.81 um from the nearest AOI22.

4. Scan budgets
===============

``make check-port-budgets`` passed at both grades
(``runs/r30/port_budgets.txt``). The scan classes:

=============  ======  =========  =========  ==========  ================  ================
Class          Budget  ``T``      ``S``      ``B - T``   slice, 1.0 GHz    slice, 900 MHz
=============  ======  =========  =========  ==========  ================  ================
``scan_in``    784 ps  759.5 ps   146.0 ps   +24.5 ps    +35.0 ps          +146.0 ps
``scan_out``   800 ps  745.4 ps   125.6 ps   +54.6 ps    +39.4 ps          +150.4 ps
=============  ======  =========  =========  ==========  ================  ================

The slice and top slacks of the check are those of the layout tool's timer,
which takes clock reconvergence credit. Sign-off read the slice's
``scan_in`` path at +26.4 ps, 8.6 ps under the check's +35.0 ps.

5. Path classes against release 1.1
===================================

``scripts/path_classes.tcl`` timed both layouts at SS under their own
constraints (``runs/r30/path_classes.txt``). The classes that lost more
than 5 ps at 1.0 GHz, and the cause read from their worst paths:

==========================  ==========  ==========  ==================================================
Class                       R27         R30         Cause
==========================  ==========  ==========  ==================================================
slice SRAM read             +260.9 ps   +207.2 ps   the record bank's clock arrives 20.5 ps later
                                                    through a BUFx4 stage of the new tree, and the
                                                    read logic stays at RVT, being far above the
                                                    40 ps that repair aims for
slice SRAM address and      +142.0 ps   +104.8 ps   the worst end moved to ``wd_in[61]``, behind
write data                                          ``m_id``'s two 20-load buffers and the three
                                                    hold buffers that the SRAM pins' hold needs
slice scan outputs          +89.3 ps    +39.4 ps    the budget rose by 40 ps to 800 ps (R4-1)
slice scan inputs           +40.6 ps    +35.0 ps    the budget rose by 44 ps to 784 ps; the slice's
                                                    part fell by 38 ps
top AXI                     +487.1 ps   +339.7 ps   the read decode is placed with small RVT cells,
                                                    its 2,000 ps period leaving no repair to do
top reset bound             +566.9 ps   +504.7 ps   one more repeater on the planned ``rst_n``
                                                    net, whose AXI branch now ends at the
                                                    synchronizer in the column channel, and an
                                                    AND2x2 where repair had put an AND2x4
top clock-gate enables      +103.4 ps   +78.6 ps    the saturating enables of the counters
                                                    (release 1.2's ECO left +33.6 ps)
top gather and egress       +249.9 ps   +232.4 ps   placement of the new top
top distributor fan-out     +249.6 ps   +236.5 ps   placement of the new top
top counters                +152.6 ps   +142.5 ps   placement of the new top
top west port               +121.8 ps   +112.2 ps   placement of the new top
merge registers             +74.5 ps    +69.1 ps    the same loop, placed again
==========================  ==========  ==========  ==================================================

Every class keeps at least 35.0 ps at 1.0 GHz, and the top's scan ports to
slices gained 34.8 ps, since the slice's part of those paths fell.

6. Not run
==========

The views' faults test and the CI run were not part of this run. The TT
models are written but not read by ``make check-views``.
