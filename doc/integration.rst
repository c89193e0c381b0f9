..
   ==========================================================================
   integration.rst  Chip integration notes of Nepheline-RDV
   ==========================================================================

===============================
Nepheline-RDV integration notes
===============================

1. Design
=========

Nepheline-RDV (``rdv_top``) is the rendezvous tracking engine of a 4x400G
HPC NIC, built on ASAP7 for 1.0 GHz and signed off at two speed grades,
900 MHz and 1.0 GHz (section 9). It is delivered as one hard block of
487.296 x 203.040 um (98,940 um2). The block holds eight copies of the
hardened tracker slice (``rdv_slice``, 101.520 x 94.500 um) in two rows
about a spine channel, and the top's own logic sits in a west and an east
strip of 24.768 um. Events enter on the west edge, and status words and
retransmit requests leave on the east edge. The clocks, resets, scan ports
and the AXI4-Lite register port are on the north edge, and the south edge
has no pins.

These notes describe release 1.1 of the block, commit ``180eee0``, whose
layout is signed off at both grades and both levels. Its figures are from
run R26, the whole sign-off of the same layout bytes, and its release run
is R27. Release 1.0, commit ``c26dacd`` (run R22), had the same outline
and pins at 900 MHz. Every figure names the run that
measured it, and the runs are recorded in ``runs/``. Section 10 lists what is
known and left open.

Release 1.2 is the slices of release 1.1 with a top changed by one
functional ECO, in which the word counters saturate. Section 11 gives what
it changes for software and for integration. Release 1.3, commit
``a5063a6``, is a new layout of both levels with release 1.2's function
and spare cells (section 12). The figures of sections 2 to 10 are
release 1.1's unless they name a later run, and section 12 gives release
1.3's main figures, from its sign-off run R30 and release run R31.
Release 1.4 adds one status bit to release 1.3 by a metal-only ECO of the
top (section 13).

2. Hand-off views
=================

Chip integration places the block from its LEF abstract, times it from its
Liberty models and streams its GDS. The slice's own views are delivered as
well, because the block's GDS, netlist and flat timing contain it. ``make
views`` builds every view from the committed files and gathers them in
``build/views``, with their SHA-256 sums in ``SHA256SUMS`` and a
``README.rst`` that lists each file. ``make check-views`` then reads them
as chip integration would.

2.1 Files
---------

Each view, the stage of the flow that writes it and its corner are given
below. ``LEVEL`` stands for ``rdv_top`` and ``rdv_slice``.

==============================  ============================================  ===========  ==========================================
File                            Source                                        Corner       Checked by
==============================  ============================================  ===========  ==========================================
``rdv_top.gds``                 routed top, with the routed slice's GDS at    --           sign-off DRC and LVS, LEF on GDS
                                every ``u_slice``
``rdv_slice.gds``               routed slice                                  --           sign-off DRC and LVS, LEF on GDS
``LEVEL.lef``                   abstract of the routed level                  --           LEF against Liberty, LEF on GDS
``LEVEL_SS.lib``, ``_TT``,      timing model of the routed level with its     SS, TT, FF   wrapper timing run at SS and FF
``_FF``                         extracted wires, one session a corner
``LEVEL.def``                   routed layout                                 --           sign-off
``LEVEL.v``                     routed netlist, without supply pins           --           flat timing, scan shift simulation
``LEVEL_SS.spef``, ``_TT``,     the level's single extraction                 one RC       flat timing
``_FF``                                                                       corner
``LEVEL.func.sdc``,             functional and scan shift constraints         --           sign-off timing at both grades
``LEVEL.shift.sdc``
``grades.sdc``                  each grade's periods and slice budgets,       --           sign-off timing at both grades
                                sourced by ``LEVEL.func.sdc`` (section 9)
``restricted_view.py``,         set-up of the approved-cell view of the kit   --           netlist cell checks
``approved_cells.txt``
``signoff/``                    each level's sign-off report at each grade    --           compared with the build when copied
                                and the project checks' summary
==============================  ============================================  ===========  ==========================================

The abstracts and models are written from the final stage database of each
level by ``flow/abstract.tcl``, one make rule for both levels (``make
slice-views top-views``). The SS session also writes the LEF.

2.2 Abstracts
-------------

The LEF of each level blocks every layer on which the level routes signals
over its whole outline, so the integrating level crosses it only above
that. The layers of each abstract, as ``make check-views`` reads them, are
given below.

=============  ====================  ==================  ==================================  =============
Level          Blocked whole         Blocked in part     Signal pins                         Supply pins
=============  ====================  ==================  ==================================  =============
``rdv_top``    M1 to M7              M8, its 38 straps   M4 west and east (125), M5 north    M9 straps
                                                         (150)
``rdv_slice``  M1 to M6              none                M5 spine edge (163)                 M6 straps
=============  ====================  ==================  ==================================  =============

Above the top's signal layers only the supply grid is drawn. There the
abstract blocks the grid's own shapes instead of the whole outline, less
the supply pins, so the chip may route and strap between the M8 straps and
joins the block's grid on M9.

2.3 Timing models
-----------------

Each model is written from the routed level with its extracted parasitics,
in a session that loads one corner only. A session with several corners
gives the fast model the slow corner's clock-to-output, which hides hold
misses at the next level. The top's model of a corner is timed on the
slice's model of the same corner.

The models are written from the functional constraints without their port
drivers (``set_driving_cell``), because a driver would be counted into
every arc of the model. The integrating level must give its own drivers.
Each clock pin carries the level's clock tree as its clock tree path, so
a chip-level tree can balance the block from its insertion delay.

The top's ports fall into the groups below in its SS and FF models, as
``make check-views`` classified them on the ECO top of release 1.2 (run
R28's layout), at both grades alike, as it did on release 1.1.

===========================  =====  ====================================================================
Group                        Ports  Ports and arcs
===========================  =====  ====================================================================
clocks                       2      ``clk``, ``clk_axi``: period, pulse width and clock tree path
setup and hold               112    every other data input
setup, no hold check         2      ``rst_n``, ``rst_axi_n``, bounded by ``set_max_delay`` alone
held by case analysis        2      ``scan_mode``, ``scan_en``, no arc in functional mode
unused inputs                22     ``axi_araddr[1:0]``, ``axi_awaddr[1:0]``, ``axi_wdata[31:16]``,
                                    ``axi_wstrb[3:2]``, no arc
clock to output              133    every other output
constant outputs             2      ``axi_bresp[0]``, ``axi_rresp[0]``, tied low, no arc
===========================  =====  ====================================================================

The slice's models hold 79 inputs with setup and hold, 80 outputs with
clock-to-output arcs, ``scan_en`` under case analysis and the unused
``evt_data[33:32]``. The arc counts and the output arrivals of the wrapper
run, with ideal clocks and no output load, are given below.

=============  ======  =====  =====  ============  ==================================  ==================================
Level          Corner  Setup  Hold   Clock to      Latest output                       Earliest output
                                     output
=============  ======  =====  =====  ============  ==================================  ==================================
``rdv_top``    SS      115    112    266           677.9 ps, ``scan_out[18]``          125.0 ps, ``axi_rdata[16]``
``rdv_top``    FF      115    112    266           356.5 ps, ``scan_out[18]``          59.5 ps, ``axi_rdata[16]``
``rdv_slice``  SS      79     79     160           132.8 ps, ``sts_valid``             85.6 ps, ``scan_out[0]``
``rdv_slice``  FF      79     79     160           63.3 ps, ``sts_valid``              47.2 ps, ``scan_out[0]``
=============  ======  =====  =====  ============  ==================================  ==================================

Each output has two clock-to-output groups in its model, one for early and
one for late times, so it counts twice among the clock-to-output arcs.

2.4 Integration checks
----------------------

``make check-views`` runs the checks below on ``build/views`` in about 30
seconds, and writes its logs and port tables to ``build/check_views``.
Each check fails on a missing or unreadable file.

==========================  ===============================================================================
Check                       What it does
==========================  ===============================================================================
LEF against Liberty         reads the kit's technology LEF, the level's LEF and one Liberty corner into a
                            fresh timing session, and compares the ports by name and direction, and the
                            supply pins with ``VDD`` and ``VSS``
Clocks                      the Liberty's clock pins must be exactly the ports that the functional
                            constraints clock
Wrapper timing              a wrapper module wires every port to the block, is linked, and each port is
                            timed against an ideal clock for the longest and shortest path
Port arcs                   every data input needs setup and hold arcs and both paths timed, every output
                            clock-to-output arcs, unless the routed netlist leaves the input unused or ties
                            the output, or the constraints hold the input by case analysis or exempt it
                            from hold
LEF on GDS                  every LEF pin shape must lie on a pin shape of the same layer in the GDS top
                            cell, under a label of its name, every GDS pin shape must belong to a LEF pin,
                            and the LEF outline must equal the GDS outline, by the kit's layer map
==========================  ===============================================================================

The timing checks run on both levels at SS and FF, under each grade's
constraints. The TT models are written by the same rule, but are not
checked. On the layout of release 1.1 every check passed (``make
check-views`` in the build of run R26). The LEF-on-GDS check compared 365 pin
shapes of the top (125 on M4, 150 on M5, 90 on M9) and 207 of the slice
(163 on M5, 44 on M6).

2.5 Faulty views
----------------

``make check-views-faults`` copies the views, damages one file in each
copy and runs ``make check-views`` on it, in about a minute. Each copy
must be refused with the fault below, and all eight were.

===================  =====================================================  ==================================
Copy                 Damage                                                 Refused by
===================  =====================================================  ==================================
``lef_pin_dropped``  ``evt_ready`` removed from the top's LEF               LEF against Liberty
``lib_direction``    ``evt_valid`` made an output in the SS Liberty         LEF against Liberty
``lib_clock``        ``clk_axi`` no longer a clock in the FF Liberty        clocks
``lib_arcs``         ``evt_ready`` loses its arcs in the FF Liberty         port arcs
``lib_missing``      the top's FF Liberty removed                           timing session, file missing
``pin_moved``        ``evt_ready`` moved by one track in the top's LEF      LEF on GDS
``label``            ``evt_ready`` renamed in the top's LEF                 LEF on GDS (and LEF against
                                                                            Liberty)
``outline``          the slice's LEF made one track wider                   LEF on GDS
===================  =====================================================  ==================================

2.6 Sign-off reports
--------------------

``make views`` copies the ``report.json`` of each level at each grade
(``rdv_slice``, ``rdv_top``, ``rdv_slice_1ghz``, ``rdv_top_1ghz``; in
release 1.2 the top's were ``rdv_top_eco1`` and ``rdv_top_eco1_1ghz``) and the
project checks' ``summary.txt`` from ``build/signoff`` into
``build/views/signoff`` and compares the files that each report judged
with the build. ``make views RELEASE=1`` fails unless all four reports are
present, have passed, and judged exactly the files handed off. ``make
release`` builds the views this way after the sign-off of both grades at
both levels in release mode, so the release's views
carry the reports that passed them (section 10 and ``runs/``).

2.7 Caveats
-----------

The kit's extraction rules hold a single corner, so the three SPEF files
of a level hold the same parasitics, and the SS and FF models are timed on
the same wires. They are named by corner so that a chip-level timing
set-up can read one per corner.

The kit ships no layout for the fakeram macros, so the 32 SRAM instances
stand in both GDS files as their LEF abstracts. The memory layout must be
added at chip level, and the DRC and LVS of the block cover the SRAMs only
as their pins and obstructions.

The SRAM views are typical only. Every path through an SRAM carries a 10%
derate at every corner, so the timing of those paths in every model is an
estimate until SRAM views with corners are available.

The SDC files source the SDC procedures installed with the sign-off
command, so they can be read only where it is installed. The top's
constraints reference its port budgets to the registers at the mean clock
arrival once the clock tree is built.

3. Floorplan and pins
=====================

3.1 Slice placement
-------------------

The eight slices stand at the origins below, in the die coordinates of
``rdv_top``. The south row is mirrored about the x axis, so every slice has
its pins on the spine edge.

============  =====  ===================  ===========
Instance      Row    Origin x, y (um)     Orientation
============  =====  ===================  ===========
``u_slice0``  north  25.632, 107.460      R0
``u_slice1``  north  137.136, 107.460     R0
``u_slice2``  north  248.640, 107.460     R0
``u_slice3``  north  360.144, 107.460     R0
``u_slice4``  south  25.632, 1.080        MX
``u_slice5``  south  137.136, 1.080       MX
``u_slice6``  south  248.640, 1.080       MX
``u_slice7``  south  360.144, 1.080       MX
============  =====  ===================  ===========

``u_slice(k+4)`` stands under ``u_slice(k)``. The spine channel is 11.88 um
high (y = 95.580 to 107.460 um), the column channels are 9.984 um wide, and
the west and east strips are 24.768 um wide each. Signal routing of the top
uses M2 to M7, and the top crosses a slice only on M7.

3.2 Pins of the top
-------------------

The top has 275 signal pins, placed by group on the west, east and north
edges as below. Each group is spread evenly over the free tracks of its
span. Buses run from bit 0 upward, so bit 0 lies at the south end of a west
or east group and at the west end of a north group. The spans were read
from the routed DEF of commit ``acb0349`` (run R22) with
``scripts/pin_groups.py``. Releases 1.1 to 1.3 keep every pin shape, as
sign-off's frozen check confirms against release 1.0's layout in
``signoff/release_1.0``.

=====================  =====  ====================  ==================================================  ====
Edge                   Layer  Span (um)             Order                                               Pins
=====================  =====  ====================  ==================================================  ====
west                   M4     y 61.548 to 141.516   south to north: ``evt_valid``, ``evt_data``,        50
                                                    ``evt_ready``
east                   M4     y 61.548 to 141.516   south to north: ``sts_valid``, ``sts_data``,        75
                                                    ``rtx_valid``, ``rtx_data``, ``rtx_ready``
north, west strip      M5     x 1.884 to 24.588     west to east: ``rst_n``, ``scan_mode``,             41
                                                    ``scan_en``, ``scan_in``, ``scan_out``
north, centre          M5     x 243.660             ``clk``                                             1
north, east strip      M5     x 462.684 to 485.388  west to east: ``clk_axi``, ``rst_axi_n``,           108
                                                    ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``,
                                                    ``axi_wvalid``, ``axi_wready``, ``axi_wdata``,
                                                    ``axi_wstrb``, ``axi_bvalid``, ``axi_bready``,
                                                    ``axi_bresp``, ``axi_arvalid``, ``axi_arready``,
                                                    ``axi_araddr``, ``axi_rvalid``, ``axi_rready``,
                                                    ``axi_rdata``, ``axi_rresp``
=====================  =====  ====================  ==================================================  ====

The west and east groups are centred on the spine at y = 101.52 um. Pins on
M4 are 0.240 x 0.024 um and pins on M5 are 0.024 x 0.240 um.

3.3 Pins of the slice
---------------------

The slice has 163 signal pins on M5 along its spine edge, which is the
south edge in its own frame. They take the middle 62% of the edge, between
the record banks, in the order below, with ``clk`` at the centre of the
edge and bus bits from 0 upward.

=============  ====================================================  ====  ==================
Group          Order, west to east                                   Pins  x (um)
=============  ====================================================  ====  ==================
west of clk    ``evt_valid``, ``evt_data``, ``rst_n``,               81    19.308 to 50.268
               ``cfg_scan_enable``, ``cfg_timeout``,
               ``cfg_path_mask``, ``cfg_retry_limit``, ``scan_en``,
               ``scan_in[0]``, ``scan_out[0]``
centre         ``clk``                                               1     50.796
east of clk    ``scan_in[1]``, ``scan_out[1]``, ``init_done``,       81    51.420 to 82.188
               ``sweep_done``, ``bubble``, ``rtx_grant``,
               ``rtx_req``, ``rtx_valid``, ``rtx_data``,
               ``sts_valid``, ``sts_data``
=============  ====================================================  ====  ==================

4. Clocks
=========

4.1 Clocks and modes
--------------------

The block has the two clocks below, with the functional periods of the
900 MHz and the 1.0 GHz grade. Both rise at time 0 in every mode.

=============  ===========================  ====================  ===========  ========================
Clock          Pin                          Functional period     Shift        Uncertainty, setup/hold
=============  ===========================  ====================  ===========  ========================
``clk``        north edge, centre           1.111 or 1.000 ns     10 ns        35 ps / 8 ps
``clk_axi``    north edge, east strip       2.222 or 2.000 ns     10 ns        35 ps / 8 ps
=============  ===========================  ====================  ===========  ========================

``clk_axi`` must be divided from ``clk`` by two outside the block, with its
rising edges aligned to every other rising edge of ``clk``. The two clocks
are timed as one synchronous system, with no false path or clock group
between them, because the AXI slave and the core registers of the east
strip exchange data on the common edges. In shift mode both clocks run at
100 MHz with aligned edges. Setup is checked at SS (0.63 V, 100 C) and hold
at SS and FF, each with a 5% derate on cells and nets.

4.2 Insertion delay
-------------------

The mean insertion delay from each clock pin to the top's port registers
is given below, as the sign-off's clocks check measured it in run R26.
The tree does not depend on the grade.

======  ==============  ==================  ==========================
Corner  ``clk`` (ps)    ``clk_axi`` (ps)    ``clk_axi`` after ``clk``
======  ==============  ==================  ==========================
SS      332.8           332.8               +0.0 ps
TT      247.0           247.1               +0.1 ps
FF      198.9           196.7               -2.1 ps
======  ==============  ==================  ==========================

In the same run the clock skew was 12.3 ps and the clock slew 18.7 ps.
The tree balances the top's registers to the slices' registers, using the
slice's internal tree from its Liberty (a mean of 147.3 ps at SS and
84.5 ps at FF, run R26). ``clk_axi`` is delayed at its root by a chain of
buffers to meet ``clk`` at the east strip, where the two domains exchange
data. At the registers that cross between the domains (241 on ``clk``
and 64 on ``clk_axi``), ``clk_axi`` arrives 6.4 ps after ``clk`` at SS and
0.0 ps before it at FF (``make check-clock-balance``, run R26, at both
grades, limit 10 ps).

The port budgets of section 6 are referenced to a register at the mean
arrival, not to the clock pin. The chip's clock tree must allow for the
insertion delay above when it balances the block against the registers
that drive and sample its ports.

5. Resets
=========

Each reset has its own synchronizer inside the block and resets its own
domain alone, so at power-up both must be applied. Assertion reaches the
port gates at once, asynchronously, and release is synchronous to the
reset's own clock. The minimum lengths of the interface specification,
section 6, and the constraints of the block are given below.

=============  ===========  =============================  ===================================  ==================
Reset          Clock        Minimum low time               Constraint inside the block          Resets
=============  ===========  =============================  ===================================  ==================
``rst_n``      ``clk``      6 ``clk`` cycles (6.667 ns     at most one ``clk`` period from      core only
                            or 6.000 ns)                   the pin, no hold check
``rst_axi_n``  ``clk_axi``  4 ``clk_axi`` cycles           at most one ``clk_axi`` period from  AXI slave only
                            (8.888 ns or 8.000 ns)         the pin, no hold check
=============  ===========  =============================  ===================================  ==================

In scan shift both reset pins are ordinary inputs, timed against their
clocks with the 2,500 ps budgets of section 6.1, and the path from
``rst_axi_n`` to the AXI synchronizer carries hold buffers for its removal
check.

After ``rst_n`` is released, every slice clears its memories in 256 ``clk``
cycles. ``evt_ready`` rises after the 264th rising edge of ``clk`` that
follows the release, so the first event can be accepted at the 265th.
A release that meets the first edge can add one edge. ``STATUS`` bit 0
rises at the same edge as ``evt_ready``. A read accepted at the first edge
at which ``evt_ready`` is high returns 1, and one accepted after the
release but earlier returns 0.

``rst_n`` alone leaves the AXI slave's state and outputs as they are. A
waiting read or write response stays valid until it is taken, and the
readies are closed from before the core logic is reset until after it has
left reset, so a request offered through a core reset is accepted after
it. ``rst_axi_n`` leaves the configuration, the counters and the event
traffic unchanged. With ``scan_mode`` high both synchronizers are bypassed
and hold their domains out of reset.

``evt_ready``, ``sts_valid``, ``sts_data``, ``rtx_valid`` and ``rtx_data``
fall asynchronously when ``rst_n`` asserts, each bit through its own gate.
The logic that samples them, such as the receive pipeline, the ack
generator and the transmit scheduler, must be reset with ``rst_n``, or must
ignore these ports from the assertion of ``rst_n`` to its release.

6. Port budgets
===============

6.1 Top
-------

Every input of ``rdv_top`` is driven in the constraints by a
``BUFx4_ASAP7_75t_R`` and every output is loaded with 5 fF. The timing
models of section 2.3 leave the drivers out. The maximum input and output
delays of the functional mode, the time used outside the block, are given
below. Every minimum delay is 0.

==============================================  ===========  ===========  ============
Ports                                           Clock        Input        Output
==============================================  ===========  ===========  ============
``evt_valid``, ``evt_data``                     ``clk``      500 ps       --
``evt_ready``                                   ``clk``      --           500 ps
``rtx_ready``                                   ``clk``      560 ps       --
``sts_valid``, ``sts_data``, ``rtx_valid``,     ``clk``      --           560 ps
``rtx_data``
``axi_*``                                       ``clk_axi``  1,000 ps     1,000 ps
``scan_mode``, ``scan_en``, ``scan_in[17:0]``   ``clk``      500 ps       --
``scan_out[17:0]``                              ``clk``      --           500 ps
``scan_in[18]``                                 ``clk_axi``  500 ps       --
``scan_out[18]``                                ``clk_axi``  --           500 ps
==============================================  ===========  ===========  ============

The reset pins are bounded as in section 5. In shift mode every port other
than the clocks is given 2,500 ps in and out. ``axi_*``, ``scan_in[18]``,
``scan_out[18]`` and ``rst_axi_n`` are then timed against ``clk_axi``, and
the rest against ``clk``.

6.2 Slice
---------

The slice was closed against the budgets below, derived in the
specification, sections 5.5 (900 MHz) and 5.6 (1.0 GHz and the scan
budgets of both grades). A top that
instantiates the slice must deliver its inputs and take its outputs within
them. All are timed against ``clk``, every minimum delay is 0, and shift
mode gives every port 2,500 ps. The 1.0 GHz budgets are the tighter for the
slice everywhere but at ``rtx_grant`` and ``rst_n``, where the slice keeps
435 ps against 426 ps at 900 MHz.

=================================================================  ==================  ==================
Ports                                                              900 MHz, in / out   1.0 GHz, in / out
=================================================================  ==================  ==================
``evt_valid``, ``evt_data``, ``cfg_*``                             700 ps / --         670 ps / --
``rtx_grant``, ``rst_n``                                           650 ps / --         530 ps / --
``scan_en``, ``scan_in``                                           784 ps / --         784 ps / --
``sts_valid``, ``sts_data``, ``rtx_req``, ``rtx_valid``,           -- / 750 ps         -- / 670 ps
``rtx_data``, ``bubble``, ``init_done``, ``sweep_done``
``scan_out``                                                       -- / 800 ps         -- / 800 ps
=================================================================  ==================  ==================

7. Power
========

7.1 Supplies and grid
---------------------

The block has one supply domain, with the nets ``VDD`` and ``VSS``. Its
supply pins are the top grid's M9 straps, which span the core's height. The
grid of each level is given below, in micrometres.

=============  =======  ============================  =====  =======  ======  ======
Level          Layer    Use                           Width  Spacing  Pitch   Offset
=============  =======  ============================  =====  =======  ======  ======
``rdv_slice``  M1, M2   rails on every row            0.018  --       --      --
``rdv_slice``  M5       straps                        0.120  0.072    2.160   0.540
``rdv_slice``  M6       straps, the slice's pins      0.288  0.096    4.320   1.080
``rdv_top``    M1, M2   rails in the strips, spine    0.018  --       --      --
``rdv_top``    M7       straps                        0.544  0.160    10.800  2.000
``rdv_top``    M8       straps                        1.600  1.000    10.800  2.000
``rdv_top``    M9       straps, the block's pins      1.600  1.000    10.800  4.000
=============  =======  ============================  =====  =======  ======  ======

The top has no M5 or M6 straps, so that the spine keeps those layers for
its long buses. Its rails join M7 directly. M7 joins each slice's M6 pins
with cuts at a 0.078 um pitch, and M8 joins M9 at a 0.114 um pitch. Inside
the slice the M5 straps also meet the SRAMs' M4 supply bars.

7.2 IR drop
-----------

The static IR drop limit of 3% is split between the levels, because their
drops add. The slice's share is 1% and the top's 2%. The analysis assumes
the loads below at full rate (the specification, section 9).

=====================  ========  ====================  ======================
Load                   Each      Per slice             Whole block
=====================  ========  ====================  ======================
``fakeram_256x128``    3.0 mW    6.0 mW, 2 macros      48.0 mW, 16 macros
``fakeram7_256x32``    1.2 mW    2.4 mW, 2 macros      19.2 mW, 16 macros
logic of one slice     --        about 7 mW            about 56 mW
=====================  ========  ====================  ======================

The record banks of neighbouring slices face each other across a column
channel. The four banks of such a pair draw 8.4 mW in about 80 x 84 um,
about 1.25 W/mm2 before the logic. Power enters at bumps with 16 um pads.
Each rail has its bumps on a lattice of 48 um by 50 um, in four rows 25 um
and 75 um either side of the die's centre line. VSS columns stand on the
die's centre and every 48 um from it, and VDD columns halfway between. The
die holds 40 VDD and 36 VSS bumps. Each bump feeds its rail's M9 straps at
every crossing with the rail's M8 straps under its pad, 70 points for VDD
and 65 for VSS, as listed in the top's sign-off configuration. The chip's
bump plan must give the block at least these bumps at these places, or
the drop below must be measured again.

At 1.0 GHz the sign-off scales the macros' power to 3.34 and 1.34 mW.
The static drop measured in run R26 is given below, at the workload's
power (159.95 mW at TT for the block and 19.73 mW for a slice at 900 MHz,
177.45 mW and 21.89 mW at 1.0 GHz).

==============  ================  =================  ======  ==================================
Level           VDD               VSS                Share   Worst place
==============  ================  =================  ======  ==================================
rdv_slice       0.111% (0.77 mV)  0.109% (0.77 mV)   1%      at metadata bank 1
rdv_top         1.58% (11.1 mV)   1.55% (10.8 mV)    2%      VDD over ``u_slice2``, VSS over
                                                             ``u_slice7``
rdv_slice_1ghz  0.123% (0.86 mV)  0.121% (0.85 mV)   1%      at metadata bank 1
rdv_top_1ghz    1.75% (12.3 mV)   1.72% (12.0 mV)    2%      VDD over ``u_slice2``, VSS over
                                                             ``u_slice7``
==============  ================  =================  ======  ==================================

The sums, 1.69% at 900 MHz and 1.88% at 1.0 GHz, lie within the 3%
limit. The fakeram macros have no
layout, so their own grid and drop are not part of these figures.

8. Test
=======

Scan is full, with 19 chains, each in one clock domain. Chain ``n`` runs
from ``scan_in[n]`` to ``scan_out[n]``. The chains are given below as
stitched and shifted by the scan shift simulation (``make scan-check``),
which passes on all 19.

=========  ================================================  ===========  =====  =============
Chains     Registers                                         Clock        Flops  Polarity
=========  ================================================  ===========  =====  =============
0 to 15    slice ``k`` holds ``2k`` (its west flops) and     ``clk``      967    inverting
           ``2k+1`` (its east flops)                                      each
16         top ``clk`` registers                             ``clk``      520    non-inverting
17         top ``clk`` registers                             ``clk``      519    inverting
18         top ``clk_axi`` registers                         ``clk_axi``  70     non-inverting
=========  ================================================  ===========  =====  =============

An inverting chain delivers at ``scan_out`` the complement of the bit that
entered ``scan_in``.

``scan_mode`` is static in every mode. It is held high for test and forces
both reset synchronizers out of reset. ``scan_en`` is high while the chains
shift, and it drives its own buffer tree. Every clock gate is an ICG whose
test enable is ``scan_en``, so every gated register shifts. In functional
mode both are held low. The reset synchronizer flops (four DFFASRHQNx1
stages and four plain flops) are in no chain, nor are the spare flops
(section 12), whose clock and scan inputs are tied low.

Two modes are constrained, ``func`` and ``shift``. Capture, with
``scan_mode`` high and ``scan_en`` low, is timed in neither, so no capture
speed has been established.

9. Speed grades
===============

Release 1.1 rates the block at two speed grades from one layout: the GDS,
LEF, netlists, Liberty models and SPEF are the same files for both, and
only the constraints differ. It is a drop-in for release 1.0: the outline,
every pin's edge, order, place and layer, the bump grid, the port budgets
in ps, the function and the cycle behaviour at every port, the 9-cycle
latency included, are unchanged.

=============================  ===========================  ===========================
Item                           900 MHz grade                1.0 GHz grade
=============================  ===========================  ===========================
``clk``                        1.111 ns                     1.000 ns
``clk_axi`` (``clk`` / 2)      2.222 ns (450 MHz)           2.000 ns (500 MHz)
Sign-off levels                ``rdv_slice``, ``rdv_top``   ``rdv_slice_1ghz``,
                                                            ``rdv_top_1ghz``
SDC grade variable             ``set grade 900mhz``         ``set grade 1ghz``
``rst_n`` bound in the block   1,111 ps from the pin        1,000 ps from the pin
``rst_axi_n`` bound            2,222 ps from the pin        2,000 ps from the pin
One ``TIMEOUT`` tick           256 ``clk`` cycles,          256 ``clk`` cycles,
                               284.4 ns                     256.0 ns
Minimum reset low time         4.444 ns                     4.000 ns
=============================  ===========================  ===========================

**Constraints.** ``LEVEL.func.sdc`` sources ``grades.sdc`` from its own
folder, which sets the periods. Set ``grade`` before reading it; without
it the SDC reads ``GRADE`` from the environment, and without that the
1.0 GHz grade. The top's port budgets in ps are the same at both grades,
so the chip keeps the same time outside the block, and the block keeps
111 ps less inside it at 1.0 GHz. The slice's own budgets differ by grade
(section 6.2). ``clk_axi`` must still be ``clk`` divided by two with
aligned rising edges.

**Software.** The timeout is counted in ticks of 256 core cycles at every
grade (interface specification, section 5.1), so one ``TIMEOUT`` value
stands for 10% less time at 1.0 GHz. To keep a timeout ``t`` in ns, write
``TIMEOUT = ceil(t / (256 x period))``: with a period of 1.111 ns at
900 MHz and 1.000 ns at 1.0 GHz. A value carried over from the 900 MHz
grade is scaled by 1.111 and rounded up: the reset value of 16 ticks
(4.55 us at 900 MHz) becomes 18 ticks (4.61 us) at 1.0 GHz, and 8 ticks
become 9. The largest supported value, 65,520 ticks, is the same at both
grades, as are ``SWEEP_LAST`` and ``SWEEP_MAX``, which count cycles: to
read them in ns, multiply by the grade's period. Every other register is
the same.

**Power.** Dynamic power rises with the clock, about 11% at 1.0 GHz. The
sign-off's power and IR figures of each grade are in section 7 and in the
README.

10. Open items
==============

Nothing fails in the sign-off of either level at either grade (run R38
for release 1.6). The items below are known and left as they are.

==============================  ==================================================================
Item                            State
==============================  ==================================================================
Event rate with stalls          At the spread load, while transfers stall on the busy record bank
                                of the slices that take the traffic, each resend takes two cycles
                                from the whole block. With 248 such transfers in each of two
                                slices the block accepted 850 events per 1,000 cycles while the
                                resends lasted and 882.4 over 20,000 cycles (run R38), under the
                                868 that 1.6 Tb/s of 256-byte chunks needs at 900 MHz. The
                                receive pipeline must allow for ``evt_ready`` low in such phases.
SRAM layout                     The kit ships no fakeram layout, so both GDS files hold the 32
                                SRAMs as LEF abstracts. The memory layout must be added at chip
                                level, and the DRC and LVS of the block cover the SRAMs only as
                                their pins and obstructions.
SRAM timing                     Rests on typical-only views with a 10% derate, so it is an
                                estimate until SRAM views with corners are available.
Extraction corners              One set of RC rules serves SS, TT and FF.
Capture mode                    Not timed, so no capture speed has been established (section 8).
Flat port budgets               Timed flat, the port budgets are referenced to the mean arrival
                                over all registers, slices included, 30 ps ahead of the ingress
                                registers' clock at FF, so flat hold reads +6.4 ps on the west
                                inputs against +12.6 ps on the slice views (run R26).
TT timing models                Read by ``make check-views`` from release 1.4 on, with every
                                corner's SPEF; release 1.3's TT views were handed off unread.
Bank idle power                 The banks' views charge every clock edge and give no figure for
                                a cycle with the enable low, so release 1.5's saving from the
                                bank gates rests on the views (section 14.2).
Bump plan                       The IR figures of section 7.2 hold for the bump places given
                                there. Another bump plan needs the drop measured again.
==============================  ==================================================================

11. Release 1.2
===============

Release 1.2 is the slices of release 1.1 and the top of the
saturating-counter ECO (specification, section 15). The ECO is made on
release 1.1's routed top, and changes only the enables of the counters'
clock gates.

11.1 Software
-------------

The five word counters, ``EVENTS``, ``COMPLETIONS``, ``DROPS``, ``RESENDS``
and ``ABORTS``, saturate at ``0xFFFFFFFF`` instead of wrapping to zero
(interface specification, sections 7.1 and 7.2). A saturated counter holds
that value until a counter clear (``CTRL`` bit 1) or ``rst_n``, and
``rst_axi_n`` leaves it as it is. At one counted word a cycle a counter
saturates after 2^32 cycles, 4.77 s at 900 MHz and 4.29 s at 1.0 GHz.

A reading of ``0xFFFFFFFF`` therefore means at least that many words. A
driver that took the difference between two polls modulo 2^32 must treat
that reading as saturated, and clear the counters to count on. Words
counted between the read and the clear, and a step in the clear's own
cycle, are then lost from the count. Below ``0xFFFFFFFF`` the counters
count as in release 1.1, and every other register is unchanged.

11.2 Integration
----------------

Nothing changes for the integrator. The ports, the pin shapes, their edges
and order, the outline, the bumps, the slice views and the constraints and
port budgets of both grades are those of release 1.1. The top's own views
are written from the ECO top. Its sign-off runs at both grades, in the
configurations ``rdv_top_eco1`` (900 MHz) and ``rdv_top_eco1_1ghz``
(1.0 GHz), under the released top's limits of each grade, and checks that
its ports, pins, pin order, outline, placement and clock tree are those of
release 1.1. The slices are release 1.1's, signed off again on the same
bytes together with the ECO top.

12. Release 1.3
===============

Release 1.3 is a new base layout of both levels, a drop-in for releases
1.0 to 1.2 at both grades. The function is release 1.2's, the saturating
counters included, now in the RTL (specification, section 15). The ports,
the pin shapes, their edges and order, the outline, the bumps and the top's
port budgets in ps are those of release 1.0, which the frozen check of
each sign-off configuration confirms against release 1.0's layout.

12.1 Spare cells
----------------

Both levels carry spare cells for metal-only fixes: nine clusters in each
slice and fifteen at the top, each of fourteen RVT cells and a tie cell
(specification, section 16). Every spare input is tied low through its
cluster's tie cell and every spare output is open, so the spares draw only
leakage. They appear in the netlists, the DEF and the GDS as instances
named ``spare_*``, and a netlist comparison or an LVS at chip level sees
them as logic that drives nothing. The spare flops are in no scan chain.

12.2 Views and timing
---------------------

Every hand-off view is new, since the layout is: the GDS, DEF, netlists,
LEF, Liberty models and SPEF. Nothing changes at the pins. Timing inside
the block differs from release 1.2 as the new layout's figures in the
README show. The slice's scan budgets are 784 ps in and 800 ps out at both
grades (section 6.2), which concerns only a top that instantiates the
slice; the top's scan ports keep their 500 ps budget.

12.3 Figures
------------

The main figures of release 1.3 are given below, from run R30 on the same
layout bytes that the release run R31 built. The README holds the full
table of targets and results.

=====================================  ===========================  ===========================
Item                                   900 MHz                      1.0 GHz
=====================================  ===========================  ===========================
slice setup SS / hold FF               +63.9 / +10.2 ps             +26.4 / +10.2 ps
top setup SS / hold FF, slice views    +154.9 / +13.8 ps            +43.9 / +13.8 ps
flat setup SS / hold FF                +180.1 / +5.6 ps             +69.1 / +5.6 ps
clk_axi against clk, SS / FF           -5.7 / -0.7 ps               same
static IR drop, slice / top            0.111% / 1.58%               0.123% / 1.75%
power at TT, slice / block             19.73 / 160.23 mW            21.89 / 177.76 mW
=====================================  ===========================  ===========================

13. Release 1.4
===============

Release 1.4 is the slices of release 1.3 and a top changed by the
metal-only ECO ``eco2`` (specification, section 17). The ECO is made on
release 1.3's routed top with the metal and via layers alone. The cells,
their places and the fill are those of release 1.3, and a few of its spare
cells are wired into the read path of the AXI slave.

13.1 Software
-------------

``STATUS`` bit 1, ``SATURATED``, reads 1 while any of the five word
counters holds ``0xFFFFFFFF`` (interface specification, section 7.3). It
holds until a counter clear (``CTRL`` bit 1) or ``rst_n``, and
``rst_axi_n`` alone leaves it as it is. A driver can read ``STATUS`` to
learn whether any count has stopped, and clear the counters to count on,
with the loss of counts that section 11.1 describes. Every other bit of
``STATUS`` and every other register read as in release 1.3.

Releases 1.0 to 1.3 read bit 1 as 0, and nothing in the block's registers
tells release 1.4 from release 1.3. The bit may therefore be used only on
parts that the chip's own revision identifies as release 1.4 or later. On
earlier parts the driver reads the five counters.

13.2 Integration
----------------

Nothing changes at the pins. The ports, the pin shapes, their edges and
order, the outline, the bumps, the constraints, the port budgets and the
limits of both grades are those of release 1.3. The slice views are
release 1.3's, under its slice configurations ``rdv_slice`` and
``rdv_slice_1ghz``.

The top's views are new, because its wiring is: the GDS, the DEF, the
netlist, the SPEF and the Liberty models. Its LEF is written again from
the ECO top, with the pins and outline of release 1.3. The ECO top's
database is read back from its patched DEF, so the LEF lists the supply
pins ahead of the signal pins; its content is release 1.3's line for
line. ``make check-views`` reads the typical-corner Liberty and every
corner's SPEF too, from release 1.4 on. The top is signed
off at both grades in the configurations ``rdv_top_eco2`` (900 MHz) and
``rdv_top_eco2_1ghz`` (1.0 GHz), under the released top's limits of each
grade. Each checks that the ports, pins, pin order, outline, base layers
and clock tree are those of release 1.3's routed top. A netlist
comparison or an LVS at chip level sees the spares that the ECO used as
logic of the read path, and the other spares as before (section 12.1).

14. Release 1.5
===============

Release 1.5 is a new base layout of both levels that takes less power, a
drop-in for releases 1.0 to 1.4 at both grades. The function is release
1.4's, ``STATUS`` bit 1 included, now in the RTL. Inside each slice every
bank's clock runs through a clock gate that opens only in cycles in which
the bank is read or written (specification, section 18). The ports, the
pin shapes, their edges and order, the outline, the bumps and the top's
port budgets are those of release 1.0, which the frozen check of each
sign-off configuration confirms against release 1.0's layout.

14.1 Software
-------------

Nothing changes for software. ``STATUS`` bit 1 reads as in release 1.4,
and the revision rule of section 13.1 holds for release 1.5 as well.

14.2 Integration
----------------

Every hand-off view is new, since the layout is. The top is signed off
again as ``rdv_top`` and ``rdv_top_1ghz``. The bank gates lie inside the
slice and take their enables there, so the top's clock and the slice's
clock pin are as before, and the slice views carry the gated banks'
timing. Power at TT on the workload run and the static drop at that power
are given below for each grade (run R36).

==================================  ===================  ===================
Item                                900 MHz              1.0 GHz
==================================  ===================  ===================
power, block                        100.00 mW            110.86 mW
power, one slice                    12.22 mW             13.54 mW
power, release 1.4's block          160.23 mW            177.76 mW
static IR drop, slice (VSS)         0.075%               0.083%
static IR drop, top (VDD)           0.98%                1.09%
==================================  ===================  ===================

The power figures count each of the 32 banks at the limits' fixed figure
plus its Liberty power. The banks' views give an energy for every clock
edge and none for a cycle with the bank's enable low, so the chip's own
power budget should take the banks' idle power from the production
memory's data when it replaces these views. The IR figures of section
7.2 are release 1.3's, and the drop of release 1.5 is lower at both grades
because its power is.

The main figures of release 1.5 are given below, from run R36. The README
holds the full table of targets and results.

=====================================  ===========================  ===========================
Item                                   900 MHz                      1.0 GHz
=====================================  ===========================  ===========================
slice setup SS / hold FF               +65.7 / +12.5 ps             +18.0 / +12.5 ps
top setup SS / hold FF, slice views    +142.8 / +10.4 ps            +31.8 / +10.4 ps
flat setup SS / hold FF                +156.1 / +5.7 ps             +45.1 / +5.7 ps
clk_axi against clk, SS / FF           +1.8 / +0.4 ps               same
=====================================  ===========================  ===========================

14.3 Earlier releases
---------------------

The commits of release 1.5 and of every earlier release are given in
section 15.3.

15. Release 1.6
===============

Release 1.6 is release 1.5's slice with a new top layout, a drop-in for
releases 1.0 to 1.5 at both grades. A core reset alone no longer resets
the AXI slave. It is signed off at both levels and grades, but its release
run (R39) refused the release views, because the event rate at the spread
load is missed while transfers stall on the busy record bank (section 10).
The views of ``make views`` carry the sign-off reports and the project
checks' summary that shows the failure. The ports, the pin shapes, their edges and order, the
outline, the bumps and the top's port budgets are those of release 1.0,
which the frozen check of each sign-off configuration confirms against
release 1.0's layout.

15.1 Software
-------------

The AXI port survives ``rst_n`` alone. A read or write response that is
waiting when ``rst_n`` asserts stays valid until it is taken, every
accepted request is answered, and a request offered through the
reset is accepted once the core logic has left it (interface
specification, section 6). Registers return to their reset values as
before, so a driver must still write its configuration again after a core
reset. Nothing else changes, and the revision rule of section 13.1 holds
for release 1.6 as well.

15.2 Integration
----------------

``rst_n`` must be held low for at least 6 ``clk`` cycles, and each domain
must be reset by its own reset at power-up, since neither reset reaches
the other domain (section 5). ``evt_ready`` rises after the 264th ``clk``
edge after the release of ``rst_n``. The slice views are release 1.5's,
byte for byte. The top's views are new, and the top is signed off again as
``rdv_top`` and ``rdv_top_1ghz``. The main figures of release 1.6 are
given below, from run R38. The README holds the full table of targets and
results.

=====================================  ===========================  ===========================
Item                                   900 MHz                      1.0 GHz
=====================================  ===========================  ===========================
slice setup SS / hold FF               +65.7 / +12.5 ps             +18.0 / +12.5 ps
top setup SS / hold FF, slice views    +146.4 / +12.6 ps            +35.4 / +12.6 ps
flat setup SS / hold FF                +157.9 / +8.4 ps             +46.9 / +8.4 ps
clk_axi against clk, SS / FF           +1.6 / -0.8 ps               same
power, block, at TT                    100.02 mW                    110.87 mW
static IR drop, top (VDD)              0.98%                        1.09%
=====================================  ===========================  ===========================

15.3 Earlier releases
---------------------

Each release is built from its own commit, in a clean clone with an empty
build folder, by ``git checkout`` of the commit and ``make release``. The
commits are given below.

=========  ===========  ====================================================
Release    Commit       Content
=========  ===========  ====================================================
1.0        ``c26dacd``  900 MHz layout of the wrapping counters
1.1        ``180eee0``  one layout of both levels at both grades
1.2        ``d2e5daa``  release 1.1's top with the ECO ``eco1``
1.3        ``a5063a6``  new base layout with spare cells
1.4        ``0e8e172``  release 1.3's slices and the ECO top of ``eco2``
1.5        ``64a2ee8``  new base layout with gated bank clocks
=========  ===========  ====================================================

CI fails one of its 38 steps on commit ``a5063a6``, the spare report's
fault test. Commit ``51443f1`` mends that test and changes no other
file.
