..
   ==========================================================================
   r35_power_breakdown.rst  Power breakdown of release 1.4, both levels
   ==========================================================================

================================================
R35  Power breakdown of release 1.4, both grades
================================================

R35 reads the power checks of release 1.4's release run R34 (commit
``0e8e172``, sign-off with ``--release``): each run's split figures in its
``report.json``, its instance table ``power/instances.tsv`` and the
workload's activity ``activity/activity.tcl``, together with the routed
netlist that the run judged. ``scripts/power_breakdown.py`` sums the
instance power by cell class and by unit, lists the banks, and traces every
register's clock pin back to its clock gate. Its four outputs are in
``runs/r35/`` (``slice_900mhz.txt``, ``slice_1ghz.txt``, ``top_900mhz.txt``,
``top_1ghz.txt``). No flow or sign-off run was made for this record.

Power is at TT on the workload run of the locked testbench
(``+test=workload``), at each grade's period. The slices' figures come from
the slice runs, and the top's own cells from the top runs, where each slice
counts at its own run's power.

1. Block
========

The block's power splits as follows. The banks' fixed figures are the
limits' 3.0 and 1.2 mW (3.34 and 1.34 mW at 1.0 GHz), which sign-off adds
to each bank's own Liberty power.

================================  ==========  ==========  ========
Part                              900 MHz     1.0 GHz     Share
================================  ==========  ==========  ========
Banks, fixed figures (32)         67.20 mW    74.88 mW    42%
Banks, clock pins (Liberty)       77.65 mW    86.27 mW    48%
Banks, leakage (Liberty)          4.12 mW     4.12 mW     2.6%
Slice cells (8 slices)            8.85 mW     9.82 mW     5.5%
Top cells                         2.40 mW     2.66 mW     1.5%
Block                             160.23 mW   177.76 mW   100%
================================  ==========  ==========  ========

The standard cells of the whole block take 11.25 mW at 900 MHz, 7% of
the block, and their leakage is 0.12 mW. The estimate of section 13 of the
specification's plan, 93 mW of cells with 4.4 mW of leakage, counted the
banks' Liberty power as cell power. The banks' views charge 1.345 pJ at
every clock edge, whatever ``ce_in`` is, so the largest part of the block's
power is the banks' clock pins.

2. Slice
========

A slice takes 19.73 mW at 900 MHz: 8.40 mW of fixed bank figures, 10.22 mW
of the banks' Liberty power (9.71 mW on the clock pins, 0.52 mW leakage)
and 1.11 mW in its cells. The instance table by class, 900 MHz:

.. code-block:: text

   class                  cells  internal switching   leakage     total  share
   macros                     4     9.707     0.000    0.5156    10.222  90.2%
   clock-tree buffers       158     0.164     0.260    0.0006     0.425   3.8%
   clock gates               35     0.024     0.007    0.0002     0.031   0.3%
   flops                   1945     0.407     0.017    0.0009     0.426   3.8%
   hold buffers            1353     0.027     0.009    0.0002     0.036   0.3%
   spares                   126     0.000     0.000    0.0000     0.000   0.0%
   other logic             7117     0.055     0.124    0.0087     0.187   1.7%

The four banks and the enable duty of their ``ce_in`` in the workload:

.. code-block:: text

   u_meta_bank0.u_ram   fakeram7_256x32   internal 2.429 leakage 0.1289 total 2.558  ce duty 0.350
   u_meta_bank1.u_ram   fakeram7_256x32   internal 2.429 leakage 0.1289 total 2.558  ce duty 0.354
   u_rec_bank0.u_ram    fakeram_256x128   internal 2.424 leakage 0.1289 total 2.553  ce duty 0.088
   u_rec_bank1.u_ram    fakeram_256x128   internal 2.425 leakage 0.1289 total 2.553  ce duty 0.118

The largest units after the banks are the clock tree (0.425 mW),
``u_scanner`` (0.315 mW, 0.273 mW of it in its 511 registers) and
``u_pipe`` (0.184 mW). Of the slice's 1,945 registers, 1,697 (87.2%) are
already behind one of 35 clock gates, among them the pipeline's stages 4
to 7 (``u_a_gate`` 0.125, ``u_r_gate`` 0.125, ``u_read_gate`` 0.108,
``u_forward_gate`` 0.002, ``u_m_gate`` 0.125 and ``u_o_gate`` 0.234 enable
duty). The gated clock of each gate follows its enable duty within 0.001.

3. Top
======

The top's own cells take 2.40 mW at 900 MHz: clock-tree buffers 0.78 mW,
flops 0.65 mW, other logic 0.88 mW, clock gates 0.045 mW, hold buffers
0.045 mW and leakage 0.034 mW. Its largest units are the clock tree, the
buffers between its units and the slices' pins (0.51 mW), ``u_egress``
(0.45 mW), ``u_ingress`` (0.24 mW), ``u_counters`` (0.24 mW) and
``u_distributor`` (0.16 mW). 822 of its 1,132 registers (72.6%) are behind
a gate. The ingress and the east port load in 99% of cycles.

4. Levers sized before any change
=================================

The goal is 144.2 mW at 900 MHz and 159.98 mW at 1.0 GHz, 16.03 and
17.78 mW below release 1.4. Every standard cell of the block together
takes 11.25 mW, so no change to cells alone can reach the goal, and the
banks' clock pins are the only part that can.

========================================  ==============  ==============  =============
Change                                    Expected,       Expected,       Taken
                                          900 MHz         1.0 GHz
========================================  ==============  ==============  =============
Each bank's clock behind a gate on its    -59.97 mW       -66.63 mW       yes
``ce`` (per slice: 1.578, 1.569, 2.211,
2.138 mW at 900 MHz)
Registers of slice stages 4 to 6 gated    under 0.1 mW    under 0.1 mW    no, already
on the stage-3 valid                                                      gated
Slower threshold flavor where slack       under 0.12 mW   under 0.12 mW   no
allows (all cell leakage)
Fewer hold buffers                        under 0.33 mW   under 0.37 mW   no
(all hold buffers)
========================================  ==============  ==============  =============

The bank gate's saving is each bank's clock-pin power times the share of
cycles with ``ce`` low, less the gate itself (about 3 uW a gate). The
expected block power with the bank gates is 100.3 mW at 900 MHz and
111.1 mW at 1.0 GHz. The saving is what the banks' views charge for
clock edges in cycles that do nothing; the views are typical only, and a
production memory's energy in a cycle with its enable low is not in them.
