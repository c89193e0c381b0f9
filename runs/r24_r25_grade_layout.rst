..
   ==========================================================================
   r24_r25_grade_layout.rst  The layout built at 1.0 GHz, slice and top
   ==========================================================================

===============================================
R24, R25  The layout built at the 1.0 GHz grade
===============================================

Both runs built the layout from synthesis at 1.0 GHz, on the 1.0 GHz
budgets of the specification, section 5.6, and judged each try with
sign-off's timing group at both grades. Each try changed one cause read
from the reports before.

R24, the slice (commit ``bf7e8a4`` with the flow changes of ``07909e2``
added one at a time):

==========================================  ========  ========  ===========  ===========
Try                                         Setup     Hold      Min period   Hold bufs
==========================================  ========  ========  ===========  ===========
a. margins as in release 1.0 (0, 15 ps)     +25.7 ps  +1.7 ps   982.9 ps     2.59%
b. hold margin 22 ps                        +16.2 ps  +11.5 ps  --           5.76%
c. repair margin 40 ps, scan budgets        +39.3 ps  +16.6 ps  930.9 ps     6.09%
   740 in and 760 out
==========================================  ========  ========  ===========  ===========

In try a, sign-off's input hold on ``evt_data`` read 8 ps less than the
flow's, whose reference arrival is taken late, so the hold margin went to
the top's 22 ps. In try b, repair at 0 ps left setup at +16.2 ps, at the
G-2 bound of 15 ps. With the repair margin at 40 ps and the scan budgets at
780 ps, the two hold buffers on ``scan_in`` to ``SI`` left the flow's
worst path at +7.6 ps; the scan budgets were then set to 740 and 760 ps
(try c). At 900 MHz try c read +71.8 ps and +16.6 ps.

R25, the top on the slice of try c (commit ``07909e2``):

==========================================  ========  ========  =============================
Try                                         Setup     Hold      Other
==========================================  ========  ========  =============================
a. as built                                 +22.5 ps  +12.4 ps  7 pins over the 320 ps slew
b. slew and load margin of 10% in           +15.2 ps  +16.1 ps  the same 7 pins, 343 ps
   placement repair
c. repair with scan_mode and scan_en free   +14.7 ps  +15.8 ps  none over
d. rst_n planned (flow/reset_net.tcl)       +20.2 ps  +16.8 ps  rst_n 494.3 ps at SS
==========================================  ========  ========  =============================

The seven pins hung on an ``INVx1`` behind ``scan_mode``, which case
analysis holds in both modes, so that no repair saw its slew; sign-off
judges it. Try c repairs once more with the mode ports free. At 900 MHz try
d read +131.2 ps and +16.8 ps, and flat timing +27.4 ps and +17.0 ps at
1.0 GHz and +138.4 ps at 900 MHz.

The reset net before and after planning, from the layout tool's timer at
SS (``report_checks -from rst_n``) on the same netlist:

.. code-block:: text

   before (try c): rst_n, 12 BUFx3/BUFx4f SLVT repairs along the spine, a BUFx10 RVT, 4 more SLVT to the AND
                   (17 of the tree's 18 repair buffers)
                   525.9 ps to u_axi_reset.u_gate_stage2/SETN, slack +487.4 ps against 1,000 ps
   after (try d):  rst_n (in)                         18.4
                   rst_repeat_0  (BUFx6f_ASAP7_75t_R) 71.7
                   rst_repeat_1  (BUFx6f_ASAP7_75t_R) 138.1
                   rst_repeat_2  (BUFx6f_ASAP7_75t_R) 228.1
                   rst_repeat_3  (BUFx6f_ASAP7_75t_R) 316.7
                   rst_repeat_5  (BUFx6f_ASAP7_75t_R) 400.9
                   rst_repeat_4  (BUFx6f_ASAP7_75t_R) 455.8
                   _4125_        (AND2x2_ASAP7_75t_L) 494.2
                   494.3 ps to u_axi_reset.u_gate_stage2/SETN, slack +518.2 ps against 1,000 ps

Release 1.0's top (run R22) reached the same pin through 30 repair buffers,
most of them SLVT, in 626 ps. The routed DEF of try d puts the planned
nets' wire on M2 (241 um), M7 (193 um), M4 (186 um), M6 (71 um), M5
(14 um) and M3 (8 um).

Try e, the outline (commit ``5d7250e``). The slice of try c was 101.088 um
wide: the outline followed the 54% target, and the 1.0 GHz netlist is
smaller (4,739.9 um2 with macros at the floorplan, against 4,759.4 um2).
That moved every slice pin and the top's floorplan, which a drop-in may
not, so the slice's outline is now fixed at release 1.0's 101.520 x
94.500 um, and ``make check-dropin`` compares both levels' outlines and
pin shapes with release 1.0's. A first start of run R26 was stopped for it
after the slice's 900 MHz pass. On the fixed outline:

==========================  ==========  ==========  =============================
Level and grade             Setup       Hold        Other
==========================  ==========  ==========  =============================
slice, 1.0 GHz              +44.3 ps    +14.2 ps    view minimum period 931.1 ps
slice, 900 MHz              +70.8 ps    +14.2 ps
top, 1.0 GHz                +18.9 ps    +12.6 ps    ``rst_n`` 446.1 ps at SS
top, 900 MHz                +129.9 ps   +12.6 ps
flat, 1.0 GHz               +35.6 ps    +6.4 ps     ``make flat-timing-1ghz``
flat, 900 MHz               +146.6 ps   +6.4 ps
==========================  ==========  ==========  =============================

The planned nets' wire then lies on M4 (289 um), M7 (188 um), M6
(114 um), M2 (108 um), M5 (11 um) and M3 (10 um). SLVT cells are 3.5% of
the slice's logic cells and 10.3% of the top's. Flat hold is the top's
input ports into the ingress registers, whose clock arrives 30 ps after the
mean over every register that flat timing references the port budgets to.
