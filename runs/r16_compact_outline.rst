..
   ==========================================================================
   r16_compact_outline.rst  Both levels on the compact outline
   ==========================================================================

============================================
R16, R17  Both levels on the compact outline
============================================

The signed-off outline of R13 was 562.464 x 234.360 um. Its slices stood
86.8 um wide and 110.2 um tall, set by the 84 um record banks and a 24 um
band along the spine edge, and the 2.4:1 ratio was reached by padding the
two strips to 91.7 um each. The strips held 824 um2 of cells in about
43,000 um2. R16 reshapes the slice instead. At 54% utilization its core
stays at about 9,200 um2, and a core of 99.36 x 92.34 um leaves an 8.3 um
band under the upright record banks, with the logic between the banks'
pin edges. The top then follows from the ratio, with strips of 25.6 um
(specification, section 7.1).

R16 took both levels from the synthesized netlists of the frozen RTL to GDS
with the layout scripts of commit ``f3b7b89``. R17 is CI from a clean clone
of the same commit. It rebuilt both levels' DEF and the top's GDS byte for
byte as R16 and passed 23 of 23 steps in 15 minutes.

=====================================  ===========================  ===========================
Item                                   R13 (``d48f8be``)            R16 (``f3b7b89``)
=====================================  ===========================  ===========================
die                                    562.464 x 234.360 um         487.296 x 203.040 um
die area                               131,819 um2                  98,940 um2
slice                                  86.832 x 110.160 um          101.088 x 94.500 um
strips                                 91.728 um                    25.632 um
slice utilization, placed              54.6%                        54.6%
slice setup SS / hold FF               +41.1 / +12.0 ps             +53.0 / +14.0 ps
top setup SS / hold FF, slice views    +100.3 / +6.4 ps             +105.0 / +8.8 ps
flat func setup SS / hold FF           +33.7 / +9.2 ps              +86.1 / +9.1 ps
flat shift hold FF                     +9.2 ps                      +9.1 ps
top global route over derated cap.     15 tracks on 14 edges        4 tracks on 4 edges
hold buffers, slice / top              2.92% / 3.05%                3.59% / 3.83%
clk_axi against clk, SS / FF           +25 / +7 ps, east strip      +0.5 / -4.4 ps
bumps VDD / VSS                        55 / 55                      40 / 36
=====================================  ===========================  ===========================

The R13 column comes from its sign-off, except the clock balance, which
was read then as the mean arrival at the east strip's registers. The R16 slice figures come from the layout's final report, the
top's from ``signoff run --only power,ir,slack,electrical`` and the flat
figures from CI run R17.

Three layouts came before R16, each judged at global route and after
detailed routing.

* Pins over 90% of the slice's spine edge, as in R13, drew the slice's
  logic towards its corners. The slice's setup fell from +62.7 ps to
  +34.5 ps, and the top's global route ended 342 tracks over, against 174
  with the pins between the record banks.
* A soft blockage over the whole spine, to keep the strips' logic out of
  it, made the global route worse (896 tracks over, 716 edges short) and
  missed hold between the domains by 0.2 ps. It was taken out.
* With the pins between the banks, the top's clock trunk broke the 60 ps
  clock slew limit at ``clkbuf_2_1__f_clk/A`` (71.9 ps), after a 112 um
  branch along the spine. The tree now buffers every 60 um at most with a
  30 ps slew target, which also brought the global route's overflow from
  174 to 4 tracks, since the tree's wires no longer took long M4 runs.

``clk_axi``'s delay chain was sized on placement estimates, which read the
``clk`` crossing registers 19 ps later than extraction at SS and 10 ps
later at FF. Sized as in R13, the chain had 11 buffers on R16's first
layout, and ``clk_axi`` reached the crossing registers 22.9 ps after
``clk`` at SS and 8.1 ps after at FF. The chain now aims at the estimate
less that excess, and keeps 10 buffers.

.. code-block:: text

   balance SS: clk 241 crossing registers, mean 333.8 ps (329.2 to 340.1)
   balance SS: clk_axi 64 crossing registers, mean 334.2 ps (331.7 to 336.1)
   pass  SS clk_axi arrives +0.5 ps from clk, within 10.0 ps
   balance FF: clk 241 crossing registers, mean 199.1 ps (196.2 to 203.2)
   balance FF: clk_axi 64 crossing registers, mean 194.7 ps (193.4 to 197.8)
   pass  FF clk_axi arrives -4.4 ps from clk, within 10.0 ps

The check was seen to fail on R16's first layout (+22.9 ps at SS), and with
its limit set to 3 ps on the final one.

Sign-off on R16
===============

Run R18 is ``signoff run`` on the slice of commit ``f3b7b89``, whole, in
32 minutes on four cores. It gave SIGNOFF PASS with 28 checks passed.

.. code-block:: text

   slack setup/func/SS   pass 0.060807 ns, rtx_grant to u_activity.g_group[8].flags[26]$_DFFE_PP_/D
   ir drop/VSS           pass 0.11029 % (at most 1), 0.772 mV at u_meta_bank1.u_ram
   drc deck              pass ran 258 rules
   mutants               pass 2 of 2 items passed
   SIGNOFF PASS rdv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top was run with ``--only power,ir,levels,goals,slack,electrical,clocks``
after R18, so that each slice counts with the power of its own run. Every
check passed but goals, which lacked the bench and placement figures that
the partial run leaves out. The static drop is within the top's 2% share
with the bumps of section 9.

.. code-block:: text

   ir drop/VDD   pass 1.5754 % (at most 2), 11 mV at u_slice2 (299.184, 155.364)
   ir drop/VSS   pass 1.5867 % (at most 2), 11.1 mV at u_slice7 (410.256, 48.06)
   power total   pass 159.5 mW on the run test=workload, mode func, corner TT
   levels        pass build/signoff/rdv_slice.r16/report.json says PASS

===============================  ===========================  ===========================
Item                             R13                          R16, R18
===============================  ===========================  ===========================
slice sign-off setup / hold      +41.1 / +12.0 ps             +60.8 / +11.9 ps
slice IR drop                    0.109%                       0.110%
top IR drop VSS / VDD            1.45% / 1.08%                1.59% / 1.58%
block power at TT, workload      159.9 mW                     159.5 mW
top clock skew / clock slew      14.2 / 25.4 ps               19.6 / 20.4 ps
===============================  ===========================  ===========================

Not run on the compact outline: the top's whole sign-off, and with it its
DRC, LVS, mutation, coverage, equivalence and record checks, and the
project's checks that ``make signoff`` adds. CI run R17 ran the project's
checks of the routed layouts.
