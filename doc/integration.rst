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
HPC NIC, built on ASAP7 for 900 MHz. It is delivered as one hard block of
562.464 x 234.360 um. The block holds eight copies of the hardened tracker
slice (``rdv_slice``, 86.832 x 110.160 um) in two rows about a spine
channel, and the top's own logic sits in a west and an east strip. Events
enter on the west edge, and status words and retransmit requests leave on
the east edge. The clocks, resets, scan ports and the AXI4-Lite register
port are on the north edge, and the south edge has no pins.

These notes describe the outline signed off in run R13 (both levels,
SIGNOFF PASS). From commit ``b883488`` the build lays the compact outline of
run R16 instead: a block of 487.296 x 203.040 um holding slices of
101.088 x 94.500 um, with 25.632 um strips, four bump rows and ``clk_axi``
balanced to ``clk`` within 5 ps at the crossing registers (specification,
sections 7 to 9). That outline has no whole sign-off yet, and the pin
coordinates, insertion delays and IR figures below are those of R11 to R13
until these notes are brought up to it. Section 9 lists what is known and
left open.

2. Hand-off views
=================

2.1 Views and targets
---------------------

``make views`` builds every hand-off view from the committed files and
gathers them in ``build/views``, with their SHA-256 sums in
``build/views/SHA256SUMS``. The files are listed below.

================================  ==========  =====================================================
File                              Level       View
================================  ==========  =====================================================
``rdv_top.gds``                   rdv_top     GDS with the routed slice at every ``u_slice``
``rdv_slice.gds``                 rdv_slice   GDS of the routed slice
``rdv_slice.lef``                 rdv_slice   LEF abstract, blocking M1 to M6
``rdv_slice_SS.lib``, ``_TT``,    rdv_slice   Liberty timing model, one per corner
``_FF``
``rdv_top.v``, ``rdv_slice.v``    both        routed netlists, without supply pins
``rdv_top.def``,                  both        routed layouts
``rdv_slice.def``
``LEVEL_SS.spef``, ``_TT``,       both        parasitics of the routed layout, one per corner
``_FF``
``LEVEL.func.sdc``,               both        constraints of the functional and scan shift modes
``LEVEL.shift.sdc``
================================  ==========  =====================================================

The same files stand under ``build/rdv_slice`` and ``build/rdv_top`` as
the layout flow writes them. ``make views`` routes the slice, writes its
views, and then places, routes and streams the top. Both levels rebuild in
about three minutes, and a clean clone gives the same DEF and GDS bytes.

2.2 Notes on the views
----------------------

The top's GDS takes the routed slice's own layout at every ``u_slice``
instance. The kit ships no layout for the fakeram macros, so the 32 SRAM
instances (four in each slice) remain LEF abstracts in both GDS files. The
memory layout must be added at chip level.

The slice's Liberty views are written from the routed slice with its
extracted parasitics, one corner per session, because a session with
several corners gives the fast model the slow clock-to-output. The clock pin
of each view carries the slice's internal tree, 118 to 171 ps at SS and 72
to 99 ps at FF. The views leave out the port drivers, and the instantiating
level supplies its own. The LEF abstract is written in the SS session and
blocks every layer that the slice routes on (M1 to M6), so the top crosses
a slice only on M7.

The SRAM views are typical only. Every path through an SRAM carries a 10%
derate at every corner, so its timing is an estimate (the specification,
section 1.3).

The top's synthesized netlist holds ``rdv_slice`` as a black box. The
routed netlists hold the stitched scan chains, the clock trees and the
repair buffers, and have no supply pins.

The kit's extraction rules hold a single corner, so the three SPEF files
of a level hold the same parasitics. They are named by corner so that a
chip-level timing setup can read one per corner.

The SDC files source the SDC procedures installed with the sign-off
command (``sdc.tcl``), so they can be read only where it is installed. Once
the clock tree is built, its procedure ``at_mean_arrival`` references every
port delay to the register clock pin nearest the mean arrival of that clock
(section 4.2).

2.3 Views not built
-------------------

No LEF abstract or Liberty view of ``rdv_top`` is written, since the block
is delivered as its GDS and routed netlist. No netlist with supply pins is
written.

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
``u_slice0``  north  92.592, 123.120      R0
``u_slice1``  north  189.408, 123.120     R0
``u_slice2``  north  286.224, 123.120     R0
``u_slice3``  north  383.040, 123.120     R0
``u_slice4``  south  92.592, 1.080        MX
``u_slice5``  south  189.408, 1.080       MX
``u_slice6``  south  286.224, 1.080       MX
``u_slice7``  south  383.040, 1.080       MX
============  =====  ===================  ===========

``u_slice(k+4)`` stands under ``u_slice(k)``. The spine channel is 11.88 um
high (y = 111.240 to 123.120 um), the column channels are 9.984 um wide, and
the west and east strips are 91.728 um wide each. Signal routing of the top
uses M2 to M7.

3.2 Pins of the top
-------------------

The top has 275 signal pins, placed by group on the west, east and north
edges as below. Each group is spread evenly over the free tracks of its
span. Buses run from bit 0 upward, so bit 0 lies at the south end of a west
or east group and at the west end of a north group.

=====================  =====  ====================  ==================================================  ====
Edge                   Layer  Span (um)             Order                                               Pins
=====================  =====  ====================  ==================================================  ====
west                   M4     y 77.196 to 157.164   south to north: ``evt_valid``, ``evt_data``,        50
                                                    ``evt_ready``
east                   M4     y 77.196 to 157.164   south to north: ``sts_valid``, ``sts_data``,        75
                                                    ``rtx_valid``, ``rtx_data``, ``rtx_ready``
north, west strip      M5     x 1.884 to 91.548     west to east: ``rst_n``, ``scan_mode``,             41
                                                    ``scan_en``, ``scan_in``, ``scan_out``
north, centre          M5     x 281.244             ``clk``                                             1
north, east strip      M5     x 470.892 to 560.556  west to east: ``clk_axi``, ``rst_axi_n``,           108
                                                    ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``,
                                                    ``axi_wvalid``, ``axi_wready``, ``axi_wdata``,
                                                    ``axi_wstrb``, ``axi_bvalid``, ``axi_bready``,
                                                    ``axi_bresp``, ``axi_arvalid``, ``axi_arready``,
                                                    ``axi_araddr``, ``axi_rvalid``, ``axi_rready``,
                                                    ``axi_rdata``, ``axi_rresp``
=====================  =====  ====================  ==================================================  ====

The west and east groups are centred on the spine at y = 117.18 um. Pins on
M4 are 0.240 x 0.024 um and pins on M5 are 0.024 x 0.240 um.

3.3 Pins of the slice
---------------------

The slice has 163 signal pins on M5 along its spine edge, which is the
south edge in its own frame. From west to east they lie in the order below,
with ``clk`` at the centre of the edge and bus bits from 0 upward.

=============  ====================================================  ====  ==================
Group          Order, west to east                                   Pins  x (um)
=============  ====================================================  ====  ==================
west of clk    ``evt_valid``, ``evt_data``, ``rst_n``,               81    4.380 to 42.924
               ``cfg_scan_enable``, ``cfg_timeout``,
               ``cfg_path_mask``, ``cfg_retry_limit``, ``scan_en``,
               ``scan_in[0]``, ``scan_out[0]``
centre         ``clk``                                               1     43.452
east of clk    ``scan_in[1]``, ``scan_out[1]``, ``init_done``,       81    43.980 to 82.476
               ``sweep_done``, ``bubble``, ``rtx_grant``,
               ``rtx_req``, ``rtx_valid``, ``rtx_data``,
               ``sts_valid``, ``sts_data``
=============  ====================================================  ====  ==================

4. Clocks
=========

4.1 Clocks and modes
--------------------

The block has the two clocks below. Both rise at time 0 in every mode.

=============  ===========================  ====================  ===========  ========================
Clock          Pin                          Functional period     Shift        Uncertainty, setup/hold
=============  ===========================  ====================  ===========  ========================
``clk``        north edge, centre           1.111 ns (900 MHz)    10 ns        35 ps / 8 ps
``clk_axi``    north edge, east strip       2.222 ns (450 MHz)    10 ns        35 ps / 8 ps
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
is given below, as the sign-off's clocks check measured it in run R12.

======  ==============  ==================  ==========================
Corner  ``clk`` (ps)    ``clk_axi`` (ps)    ``clk_axi`` after ``clk``
======  ==============  ==================  ==========================
SS      311.2           329.7               18.5 ps
TT      234.9           243.3               8.4 ps
FF      191.6           192.7               1.1 ps
======  ==============  ==================  ==========================

In the same run the clock skew was 14.2 ps, the skew of the port registers
5.5 ps and the clock slew 25.4 ps. The tree balances the top's registers
to the slices' registers, using the slice's internal tree from its
Liberty. ``clk_axi`` is delayed at its root by a chain of nine buffers to
meet ``clk`` at the east strip, where the two domains exchange data. The
chain was sized on placement estimates, which read the ``clk`` tree slower
than extraction does, so on the routed layout ``clk_axi`` reaches its
registers 25 ps after ``clk`` reaches the east strip at SS (329.3 against
304.3 ps) and 7 ps after at FF (192.3 against 185.1 ps). Every path between
the domains meets setup and hold with these arrivals.

The port budgets of section 6 are referenced to a register at the mean
arrival, not to the clock pin. The chip's clock tree must allow for the
insertion delay above when it balances the block against the registers
that drive and sample its ports.

5. Resets
=========

Each reset has its own synchronizer inside the block. Assertion reaches the
port gates at once, asynchronously, and release is synchronous to the
reset's own clock. The minimum lengths of the interface specification,
section 6, and the constraints of the block are given below.

=============  ===========  =============================  ===================================  ==================
Reset          Clock        Minimum low time               Constraint inside the block          Resets
=============  ===========  =============================  ===================================  ==================
``rst_n``      ``clk``      4 ``clk`` cycles (4.444 ns)    at most 1,111 ps from the pin,       core and AXI slave
                                                           no hold check
``rst_axi_n``  ``clk_axi``  4 ``clk_axi`` cycles           at most 2,222 ps from the pin,       AXI slave only
                            (8.888 ns)                     no hold check
=============  ===========  =============================  ===================================  ==================

In scan shift both reset pins are ordinary inputs, timed against their
clocks with the 2,500 ps budgets of section 6.1, and the path from
``rst_axi_n`` to the AXI synchronizer carries hold buffers for its removal
check.

After ``rst_n`` is released, every slice clears its memories in 256 ``clk``
cycles, and ``evt_ready`` rises once all slices are done. ``STATUS`` bit 0
then reads 1. ``rst_axi_n`` leaves the configuration, the counters and the
event traffic unchanged. A core reset of the minimum length holds the AXI
synchronizer's input low for only 2 ``clk_axi`` cycles, which the
specification, section 6.3, accepts with no margin. With ``scan_mode`` high
both synchronizers are bypassed and hold their domains out of reset.

6. Port budgets
===============

6.1 Top
-------

Every input of ``rdv_top`` is driven in the constraints by a
``BUFx4_ASAP7_75t_R`` and every output is loaded with 5 fF. The maximum
input and output delays of the functional mode, the time used outside the
block, are given below. Every minimum delay is 0.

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
specification, section 5.5. A top that instantiates the slice must deliver
its inputs and take its outputs within them. All are timed against ``clk``,
every minimum delay is 0, and shift mode gives every port 2,500 ps.

=================================================================  ===========  ============
Ports                                                              Input        Output
=================================================================  ===========  ============
``evt_valid``, ``evt_data``, ``cfg_*``                             700 ps       --
``rtx_grant``, ``rst_n``                                           650 ps       --
``scan_en``, ``scan_in``                                           700 ps       --
``sts_valid``, ``sts_data``, ``rtx_req``, ``rtx_valid``,           --           750 ps
``rtx_data``, ``bubble``, ``init_done``, ``sweep_done``
``scan_out``                                                       --           750 ps
=================================================================  ===========  ============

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
Each rail has 55 bumps on a lattice of 48.4 um by 50 um, VDD over the
column channels and the slice centres and VSS halfway between, in five
rows 50 um apart about the die's centre line. Each bump feeds its rail's
M9 straps at every crossing with the rail's M8 straps under its pad, 128
points for VDD and 112 for VSS, as listed in the top's sign-off
configuration.

The static drop measured in run R12 is given below, at the workload's
power (159.9 mW at TT for the block).

=========  ===============  ================  ======  ==============================
Level      VDD              VSS               Share   Worst place
=========  ===============  ================  ======  ==============================
rdv_slice  0.109%           --                1%      inside the slice, run R8
rdv_top    1.08% (7.6 mV)   1.45% (10.1 mV)   2%      over ``u_slice0`` and
                                                      ``u_slice1``
=========  ===============  ================  ======  ==============================

The sum, 1.56%, lies within the 3% limit. The fakeram macros have no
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
stages and four plain flops) are in no chain.

Two modes are constrained, ``func`` and ``shift``. Capture, with
``scan_mode`` high and ``scan_en`` low, is timed in neither, so no capture
speed has been established.

9. Open items
=============

Nothing fails in the sign-off of either level. The items below are known
and left as they are.

==============================  ==================================================================
Item                            State
==============================  ==================================================================
``clk_axi`` arrival             25 ps after ``clk`` at the east strip at SS, 7 ps at FF
                                (section 4.2). Every path between the domains meets timing.
SRAM layout                     The kit ships no fakeram layout, so both GDS files hold the 32
                                SRAMs as LEF abstracts. The memory layout must be added at chip
                                level, and the DRC and LVS of the block cover the SRAMs only as
                                their pins and obstructions.
SRAM timing                     Rests on typical-only views with a 10% derate, so it is an
                                estimate until SRAM views with corners are available.
Extraction corners              One set of RC rules serves SS, TT and FF.
Capture mode                    Not timed, so no capture speed has been established (section 8).
Flat port budgets               Timed flat, the port budgets are referenced to the mean arrival
                                over all registers, slices included, and setup reads +33.7 ps
                                against +100.3 ps on the slice views.
==============================  ==================================================================
