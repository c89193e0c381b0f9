..
   ==========================================================================
   views_draft.rst  Hand-off views, draft for the integration notes
   ==========================================================================

============================
Nepheline-RDV hand-off views
============================

1. Design
=========

Nepheline-RDV (``rdv_top``) is delivered as one hard block that holds eight
copies of the hardened tracker slice (``rdv_slice``). Chip integration
places the block from its LEF abstract, times it from its Liberty models
and streams its GDS. The slice's own views are delivered as well, because
the block's GDS, netlist and flat timing contain it.

``make views`` builds every view from the committed files and gathers them
in ``build/views``, with their SHA-256 sums in ``SHA256SUMS`` and a
``README.rst`` that lists each file. ``make check-views`` then reads them
as chip integration would.

2. Views
========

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
``LEVEL.func.sdc``,             functional and scan shift constraints         --           sign-off timing
``LEVEL.shift.sdc``
``restricted_view.py``,         set-up of the approved-cell view of the kit   --           netlist cell checks
``approved_cells.txt``
``signoff/``                    each level's sign-off report and the          --           compared with the build when copied
                                project checks' summary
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
``make check-views`` classified them on the build of commit ``c21cee5``.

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
``rdv_top``    SS      115    112    266           716.8 ps, ``scan_out[18]``          126.6 ps, ``sts_data[22]``
``rdv_top``    FF      115    112    266           372.2 ps, ``scan_out[18]``          59.6 ps, ``axi_rdata[23]``
``rdv_slice``  SS      79     79     160           197.3 ps, ``init_done``             123.6 ps, ``rtx_data[28]``
``rdv_slice``  FF      79     79     160           94.2 ps, ``init_done``              59.5 ps, ``rtx_data[28]``
=============  ======  =====  =====  ============  ==================================  ==================================

Each output has two clock-to-output groups in its model, one for early and
one for late times, so it counts twice among the clock-to-output arcs.

3. Checks
=========

3.1 Integration checks
----------------------

``make check-views`` runs the checks below on ``build/views`` in about 15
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

The timing checks run on both levels at SS and FF. The TT models are
written by the same rule, but are not checked. On the build of commit
``c21cee5`` every check passed. The LEF-on-GDS check compared 365 pin
shapes of the top (125 on M4, 150 on M5, 90 on M9) and 207 of the slice
(163 on M5, 44 on M6).

3.2 Faulty views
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

3.3 Sign-off reports and release
--------------------------------

``make views`` copies each level's ``report.json`` and the project checks'
``summary.txt`` from ``build/signoff`` into ``build/views/signoff`` and
compares the files that each report judged with the build. ``make views
RELEASE=1`` fails unless both reports are present, have passed, and judged
exactly the files handed off. The reports in the build of commit
``c21cee5`` are those of the earlier outline, so two of the slice's judged
files and nine of the top's differ, and the release target fails until a
whole ``make signoff`` runs on the present layout.

4. Caveats
==========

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
