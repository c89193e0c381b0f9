..
   ==========================================================================
   r32_eco2.rst  Metal-only ECO eco2 on release 1.3's routed top
   ==========================================================================

===============================================
R32  Metal-only ECO eco2 on release 1.3's top
===============================================

R32 is the ECO stage ``eco2`` on the build of release 1.3, whose routed DEF
and GDS of both levels are the bytes of runs R30 and R31
(``eco/release_1.3.sha256``), and the first sign-off of the 1.0 GHz ECO
top, ``signoff run signoff/rdv_top_eco2_1ghz.toml`` with 6 jobs, on the
layout of commit ``285bd53`` (the stage of ``76f0681``; ``285bd53`` only
carries the hold-buffer marks into the database, and the DEF, GDS and
netlist came out the same bytes). The project's checks of the ECO top ran
one by one on the same build. The sign-off passed every check but the
record, which had no row for the new configuration yet; run R33 wrote it.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 78 s
   PASS  slack        45 of 45 items passed, 92 s
   PASS  frozen       16 of 16 items passed, 94 s
   PASS  rtl          6 of 6 items passed, 204 s
   PASS  lvs          7 of 7 items passed, 430 s
   PASS  drc          3 of 3 items passed, 2196 s
   PASS  goals        11 of 11 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rdv_top_eco2_1ghz: run once with --record, and commit it
   SIGNOFF FAIL rdv_top_eco2_1ghz (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The check lines, the stage's lists and the project checks' lines are kept
in ``runs/r32/``.

1. Feasibility
==============

``eco/eco2_patch.py`` reads release 1.3's routed netlist and DEF and the
netlist that synthesis made of the patched RTL. It first proves that the
patched read-data bit 1 is release 1.3's bit ORed with the ``STATUS``
select and the OR of the five counters at ``0xFFFFFFFF``. It then
searches the cones of the counters' clock-gate enables and of the read
multiplexer for nets of the needed functions, over the registers and
ports. The table below gives what it found (``runs/r32/feasibility.txt``).

=====================================  ========================  ===========  =========
Term                                   Net (sign)                Driver       Top layer
=====================================  ========================  ===========  =========
each counter's low half all ones       ``_2071_``, ``_2135_``,   OR3, INV,    M2, M3
                                       ``_2008_``, ``_2108_``,   NAND2, OR4
                                       ``_2038_`` (complement)
high half all ones, four counters      ``_2083_``, ``_2153_``,   OR3          M5
                                       ``_2099_``, ``_2057_``
                                       (complement)
``DROPS`` high half                    no net; bytes ``_2021_``  AND2, OR5    M3
                                       (true), ``_2014_``
                                       (complement)
``STATUS`` select                      ``_2454_`` (true)         AND3         M5
``STATUS`` select, complement          ``_2455_``                INV          M7
a counter at ``0xFFFFFFFF``            none                      --           --
=====================================  ========================  ===========  =========

Every term has a net, so no term is rebuilt from spares. A base net that
takes a new load is routed again whole, so the script uses only nets
routed within M5; the select's complement runs up to M7 and is left
alone. Eleven gates remain to build. Three top clusters lie within 40 um
of their inputs and of the read-data register: 12 (3.1 um), 14 (3.9 um)
and 10 (18.3 um), each with one ``OAI22``, ``AND2`` and ``OR2`` and two
``NOR2``, ``NAND2`` and ``INV``. The script tried every assignment of the
gates to those clusters that their spares allow and kept the one with the
least wire, counting the late nets of ``DROPS`` four times.

2. Spares used
==============

The stage used the eleven spares below (``runs/r32/spares_used.txt``), and
proved before writing the patch that the patched D input has exactly the
function of the patched netlist.

==================  ========  =======  ===================  ===================================
Spare               Kind      Cluster  Place (um)           Function
==================  ========  =======  ===================  ===================================
``spare_12_oai0``   OAI22     12       (472.716, 150.120)   ``EVENTS`` or ``COMPLETIONS`` at top
``spare_14_oai0``   OAI22     14       (477.252, 174.690)   ``RESENDS`` or ``ABORTS`` at top
``spare_14_nor0``   NOR2      14       (476.550, 174.960)   none of those four at the top
``spare_14_inv0``   INV       14       (474.498, 174.960)   one of them at the top
``spare_14_and0``   AND2      14       (477.306, 174.960)   select AND one of them
``spare_14_or0``    OR2       14       (477.630, 174.960)   base bit 1 OR the above
``spare_12_and0``   AND2      12       (472.770, 150.390)   select AND ``DROPS`` high bits 7:0
``spare_12_inv0``   INV       12       (470.070, 150.390)   ``DROPS`` high bits 15:8 all ones
``spare_12_nand0``  NAND2     12       (471.474, 150.390)   not (select AND ``DROPS`` high half)
``spare_12_nor0``   NOR2      12       (472.122, 150.390)   select AND ``DROPS`` at the top
``spare_12_or0``    OR2       12       (473.094, 150.390)   D input of ``read_data[1]``
==================  ========  =======  ===================  ===================================

The stage cleared dont_touch on these 11 cells and on no other of the 292
dont_touch cells of the base, and the spare report found every used spare
connected and every other spare tied. The picture
``doc/images/rdv_top_eco2.png`` (``make doc/images/rdv_top_eco2.png``)
shows the area with the used spares, the other spares, the changed nets
and the read-data register marked.

3. Nets and layers
==================

26 nets changed (``runs/r32/changed_nets.txt``): the 11 spare outputs, the
13 base nets that take a spare input, ``_2485_`` among them, which also
left the register's D input, and the tie nets ``spare_12_lo`` and
``spare_14_lo``. The routing session held the other 6,901 routed nets as
fixed shapes and routed the 26 on M2 to M5 with no violation. The splice
checked that every other line of the DEF equals release 1.3's. The
frozen check, run with the layers up to M5 named, counted the changes per
layer (``runs/r32/layers.txt``).

=====  ====  ====  ====  ====  ====  ====  ====  ====  ============
M1     V1    M2    V2    M3    V3    M4    V4    M5    V5 and up
=====  ====  ====  ====  ====  ====  ====  ====  ====  ============
23     23    26    19    19    14    14    11    11    0
=====  ====  ====  ====  ====  ====  ====  ====  ====  ============

The frozen check holds whole the layers that its ``layers`` entry names,
so the configurations name V5, M6 to M9, V6 to V9 and Pad, which the
change does not need.

4. Frozen figures and goals
===========================

The goals were set in the configurations before the first sign-off run.

==================  ======  ========
Figure              Goal    R32
==================  ======  ========
``cells_added``     0       0
``cells_removed``   0       0
``cells_moved``     0       0
``cells_resized``   0       0
``nets_rerouted``   29      26
==================  ======  ========

5. The new path
===============

``make eco2-path`` times read-data bit 1 at SS for setup and at FF for
hold, one corner a session, on release 1.3's top and on the ECO top
(``runs/r32/path.txt``). The path from the counters to ``read_data[1]``
crosses from ``clk`` to ``clk_axi`` in one core period.

=======  ===========  ===========  ==========  ==========
Grade    Setup, 1.3   Setup, ECO   Hold, 1.3   Hold, ECO
=======  ===========  ===========  ==========  ==========
900 MHz  +629.6 ps    +279.2 ps    +27.5 ps    +57.7 ps
1.0 GHz  +407.6 ps    +168.2 ps    +27.5 ps    +57.7 ps
=======  ===========  ===========  ==========  ==========

The ECO top's worst paths are release 1.3's: sign-off read +43.9 ps of
setup and +13.8 ps of hold at 1.0 GHz, and flat timing +69.1 ps and
+180.1 ps of setup at the two grades and +5.6 ps of hold in both modes
(``runs/r32/flat_timing.txt``), the figures of run R30.

6. What was tried
=================

The mapping took three tries, each at the stage, before any sign-off was
written down.

* The first took eight spares (two ``OAI22``, two ``NOR2``, two ``NAND2``,
  an ``AND2`` and an ``OR2``), each gate on the cluster nearest its
  inputs. ``DROPS``' low-half term is the end of its incrementer's ripple
  carry (17 gates from the register), and it passed five spares that
  alternated between clusters 12 and 14. The new path met 1.0 GHz by
  +4.5 ps. The mapping now brings that term in two gates from the
  register, and the assignment is chosen over all of them.
* The second took ten spares, with the select's complement ``_2455_``.
  The first 1.0 GHz sign-off failed its frozen check on V5, M6, V6 and M7,
  where ``_2455_`` had run in release 1.3, and was stopped. The script now
  uses only nets routed within M5.
* The third is the mapping above.

7. Spares after the ECO
=======================

The spare report read the ECO top with the list (``runs/r32/spares.txt``).
The spares that remain keep ``INV``, ``BUF``, ``NAND2``, ``NOR2``,
``AOI22``, ``XOR2`` and the flop within 24.8 um of every register. The
ECO took the only ``AND2``, ``OR2`` and ``OAI22`` of clusters 12 and 14,
so 221 registers of the east strip are now up to 50.2 um from the next
ones. The report holds such a spent kind to 56 um, twice the top's limit,
and says so.

8. Project checks
=================

The project's checks of the ECO top passed (``runs/r32/checks.txt``): all
19 routed scan chains shift, 0 cells off the list, SLVT 12.3% of the
routed top, hold buffers 4.79%, ``clk_axi`` -5.7 ps at SS and -0.7 ps at
FF from ``clk``, 77 floorplan checks, and every slice port class within
its budget on both sides at both grades, with the figures of run R30.
``make check-views`` passed on views with the ECO top, reading the TT
views too. These checks ran again in the release run.
