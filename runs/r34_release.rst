..
   ==========================================================================
   r34_release.rst  Release run of release 1.4
   ==========================================================================

=============================
R34  Release run, release 1.4
=============================

R34 is ``make release`` with 8 sign-off cores on a clean clone of commit
``0e8e172`` with an empty build folder, after CI had passed 47 of 47
steps on a clean clone of the same commit in 32 minutes. It rebuilt
release 1.3's slice and top, found their DEF and GDS to be the bytes of
runs R30 and R31 (``make check-eco2-base``), applied the ECO ``eco2``,
signed off the slice and the ECO top at 900 MHz and at 1.0 GHz under the
release bars, each top after the slice view's minimum-period check, ran
the project's checks on the ECO top at both grades, built the hand-off
views with ``make views RELEASE=1`` and read them with ``make
check-views``. It took 105 minutes.

.. code-block:: text

   build_slice            pass     124 s  make view synth-slice build/rdv_slice/final.gds slice-views
   build_top              pass     107 s  make build/rdv_top/final.gds
   base_bytes             pass       2 s  make check-eco2-base
   build_eco2             pass      87 s  make eco2-gds eco2-path
   signoff_slice          pass    1057 s  signoff run signoff/rdv_slice.toml --release -j 8 ...
   signoff_top_eco2       pass    2067 s  signoff run signoff/rdv_top_eco2.toml --release -j 8 ...
   signoff_slice_1ghz     pass     934 s  signoff run signoff/rdv_slice_1ghz.toml --release -j 8 ...
   signoff_top_eco2_1ghz  pass    1653 s  signoff run signoff/rdv_top_eco2_1ghz.toml --release -j 8 ...
   SIGNOFF PASS rdv_slice: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rdv_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rdv_slice_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rdv_top_eco2_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
   0 steps failed
   signoff rdv_top_eco2 PASS, release True, 85 inputs, 0 changed since the run
   signoff rdv_top_eco2_1ghz PASS, release True, 85 inputs, 0 changed since the run
   pass  views in build/views

Each sign-off's record check compared its figures with ``runs/signoff.csv``
within 2% and passed: run R30's for the slice, run R33's for the ECO top.
The ECO top's routed DEF, GDS and netlist came out the same bytes as in
runs R32 and R33 (checksums below), so the figures of those runs hold for
this build.

=================================  ====================================================================
File                               SHA-256
=================================  ====================================================================
``build/rdv_slice/final.def``      ``1da719a5f5c9351dd19f5e5e54cd5356bd89d24280dddab2ff7d5b3940fef612``
``build/rdv_slice/final.gds``      ``bf786c45d3bba527c605cc9acae0850b2c17092a69f26ea0442d3e9c1de1a65c``
``build/rdv_top/final.def``        ``65597a85f4428a03e23f20eaf927c8b54073cccacf6d53ff819ab68c0bd832e3``
``build/rdv_top/final.gds``        ``1840ece7ddadc3efac08aeeb50494c704b3db631e93efdf2fcf4a428c859a67d``
``build/eco2/rdv_top/final.def``   ``027e51e7971a9779cab899562be642aad9fdcc83ded1932523c78b8806454513``
``build/eco2/rdv_top/final.gds``   ``91fd2e28125d5637391870c53f0fb732691dfce53ed12583b08ce1f9fbc84bbe``
``build/eco2/rdv_top/final.v``     ``3347a00ec2fabf867f9b73ec7678c2c6a5aada0515b5bc89c9de7aa6ebc0af7e``
=================================  ====================================================================

The first four are release 1.3's, as listed in ``eco/release_1.3.sha256``.

The step summary, the check lines of each run and the view step's lines
are kept in ``runs/r34/``.

1. Figures
==========

The table below gives the main figures of the four runs. The slice's are
those of run R30, and the ECO top's those of run R33, with the 900 MHz
block power at the 900 MHz slice power.

=====================  =============  ================  ==============  =====================
Figure                 ``rdv_slice``  ``rdv_top_eco2``  slice, 1.0 GHz  ``rdv_top_eco2_1ghz``
=====================  =============  ================  ==============  =====================
Setup at SS            +63.9 ps       +154.9 ps         +26.4 ps        +43.9 ps
Hold at FF             +10.2 ps       +13.8 ps          +10.2 ps        +13.8 ps
Static IR drop, VDD    0.111%         1.58%             0.123%          1.75%
Power at TT            19.73 mW       160.23 mW         21.89 mW        177.76 mW
Checks passed          29             31                29              31
=====================  =============  ================  ==============  =====================

The project's checks of the ECO top at both grades all passed
(``runs/r34/summary.txt``): the saturation and ``STATUS`` proofs and
directed runs, the settings check, flat timing in both modes at SS and FF
(+180.1 ps and +69.1 ps of setup, +5.6 ps of hold), the scan shift through
all 19 routed chains, the reset and latency checks on the patched RTL, the
cell lists, the hold buffers, ``clk_axi`` against ``clk``, the floorplans,
the spare reports with the list of used spares, and the port budgets at
both grades. ``make views RELEASE=1`` accepted the four reports as release
runs on the very files handed off, and ``make check-views`` passed on
them, TT views and SPEF included.
