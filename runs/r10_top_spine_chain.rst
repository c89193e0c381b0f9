..
   ==========================================================================
   r10_top_spine_chain.rst  Top rebuilt with the chained spine OR
   ==========================================================================

===============================================
R10, R11  Top rebuilt with the chained spine OR
===============================================

Run R5 left ten pins of the top over the slew limit, all on nets that the
detailed router had taken over the north edge of the die. The global route
of R5 had already ended 29,116 tracks over the derated capacity on 13,557
gcell edges, almost all in the spine. A count of the routed wires that
crossed the spine at the die centre (x = 330 um) found 504 nets, and 278 of
them were inputs of the status and retransmit OR.

======================================  ======
Nets crossing the spine at x = 330 um   Count
======================================  ======
buffered slice outputs into OR4, OR5    278
other nets of the top's own logic       144
event broadcast                         48
configuration                           24
slice scan and other slice pins         10
======================================  ======

Synthesis had built the OR of the eight slices as balanced OR4 and OR5
trees, which the placer put near the die centre, so every slice's bus ran
there. The RTL now chains the OR from the west column to the east strip,
one OR3 per column, with kept nets (commit ``72a8906``), and each bus
crosses any point of the spine once.

R10 took the top from synthesis to GDS on this RTL with the layout scripts
of commit ``e0ae94d``. R11 repeated it at commit ``b1547a0``, after two
fixes that R10's sign-off checks called for. The stage figures are on the
slice's Liberty views.

============  =========  ========  =================  ===================  ====  ============
Run, stage    WNS (ps)   TNS       Hold SS/FF (ps)    Over derated cap.    DRC   Hold buffers
============  =========  ========  =================  ===================  ====  ============
R5 global     -20.2      -28.5     +41.1 / +14.9      29,116 on 13,557     --    2.69%
R5 final      +1.6       0         +25.2 / +6.3       --                   0     2.69%
R10 global    +78.7      0         +37.2 / +15.0      15 on 14             --    2.92%
R10 final     +104.7     0         +23.0 / +8.0       --                   0     2.92%
R11 final     +101.1     0         +23.9 / +8.4       --                   0     3.05%
============  =========  ========  =================  ===================  ====  ============

``signoff run --only slack,clocks,electrical`` on R10 passed the slew limit
everywhere but found two faults. Timing-driven global placement had taken
out the port buffer of ``axi_araddr[5]``, which fails the electrical check's
port buffers. In scan shift ``rst_axi_n`` is a clocked input, and its path
to the AXI reset synchronizer missed removal by 10.4 ps at FF, 8.1 ps at TT
and 1.3 ps at SS. The flow had repaired hold in the functional mode alone.

The fixes are in the flow. A port without a buffer after global placement
gets one back, held against later repair, and a new stage between hold
repair and global routing repairs hold with the shift constraints. On the
top it added two buffers and took shift hold at FF from -2.3 ps to
+15.0 ps. The slice needed neither, and its routed DEF stayed
byte-identical to that of its signed-off run R8.

On R11 the same sign-off checks passed, 45 slack items with setup
+102.6 ps at SS and hold +6.1 ps at FF, 16 clock items and every
electrical item. The only failure left was the pending row of the slew
fault, which had nothing under it and was removed.

Flat timing of R11 through the eight routed slices, ``make flat-timing``,
gave the figures below.

=====  ======  ======  ==========  ========  ======
Mode   Corner  Check   WNS (ps)    TNS (ps)  Result
=====  ======  ======  ==========  ========  ======
func   SS      setup   +33.66      0         pass
func   FF      hold    +9.17       0         pass
shift  SS      setup   +6,773.45   0         pass
shift  FF      hold    +9.17       0         pass
=====  ======  ======  ==========  ========  ======

Flat setup is 69 ps below the figure on the slice views. Flat, the port
budgets take their reference at the mean clock arrival over the slices'
registers too, so the reference pin lies about 10 ps earlier and carries
4 ps less pessimism removal than on the views, and the worst paths are the
east outputs ``rtx_data`` from ``u_egress.port_data``. IR drop, DRC, LVS
and the rest of the top's sign-off were not run in these two runs.
