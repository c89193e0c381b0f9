..
   ==========================================================================
   r21_release_race.rst  Release race fixed, sign-off and its follow-up
   ==========================================================================

=============================================
R21  Release race fixed, sign-off and closure
=============================================

The directed slice run ``slice_forward0`` (``make slice-races``) showed
that a transfer released at the edge after a visit read its address was
listed again and sent a second abort word (design review, V-1). Its twin
``slice_resend0`` showed the same for a resend. Commit ``27c3ad8`` makes
a release of the visited address between the read and the decision cancel
the visit, as an event in flight does. Both runs then send one word, and
the top's bench passes its 12 runs with unchanged figures.

R21 is ``make signoff`` with ``SIGNOFF_RECORD=1`` on commit ``0117388``,
which holds that fix. Both levels gave SIGNOFF PASS (27 and 29 checks), in
46 minutes, and two project checks failed:

.. code-block:: text

   flat_timing            FAIL      31 s  make flat-timing
   floorplan_slice        FAIL       6 s  make check-floorplan-routed-rdv_slice
   func   FF     hold      -1.57        -5.75       6            22          24      0     7.7  FAIL
   FAIL  scan_en nets drive at most 24 loads (32 on net529)

The slice grew by one placement grid step (101.520 x 94.500 um, 1,389 um2
of cells against 1,382), so the strips narrowed to 24.768 um on the same
die. Three flow changes followed, each judged on the routed layout:

* A buffer that timing-driven placement put on ``scan_en`` kept 32 loads
  when the tree was built. The stitch step now takes such buffers out
  first (commit ``b0505fa``). The largest ``scan_en`` net has 16 loads.
* Flat timing references the top's port budgets to the mean arrival over
  every register, slices included, which lies about 22 ps at FF ahead of
  the top's own registers that sign-off uses. Six input-port paths into the
  ingress missed hold by up to 1.57 ps. The top now repairs hold with 22 ps
  of margin instead of 15 (``b0505fa``). A 30 ps margin gave 9.55% of hold
  buffers and was not kept.
* The next layout read ``clk_axi`` 11.1 ps before ``clk`` at FF, over the
  10 ps limit. A chain buffer adds about 24 ps at SS and 12 ps at FF, so
  whole buffers alone cannot hold both corners (one more read +10.7 ps at
  SS). The chain is now trimmed with faster twins of its buffers to the
  worse corner, and aims at the extracted arrivals of both trees
  (``acb0349``).

The figures after these changes, from the layout of ``acb0349`` and the
project's checks on it, are below.

=====================================  ===========================  ===========================
Item                                   R21 (``0117388``)            ``acb0349``
=====================================  ===========================  ===========================
slice setup SS / hold FF, sign-off     +43.1 / +8.9 ps              +65.5 / +7.2 ps
flat func setup SS / hold FF           +32.6 / -1.57 ps             +51.2 / +13.7 ps
flat shift hold FF                     -1.57 ps                     +13.7 ps
clk_axi against clk, SS / FF           -7.0 / -11.1 ps (b0505fa)    +0.0 / -2.8 ps
largest scan_en net, slice             32 loads                     16 loads
hold buffers, slice / top              2.64% / --                   3.16% / 4.63%
=====================================  ===========================  ===========================

The slice's figures of ``acb0349`` come from a partial sign-off with
``--record`` (bench, size, placement, routing, power, slack, constrained
and exceptions), which renewed its rows of ``runs/signoff.csv``, and so do
the top's, but for its power. A partial run of the top counts a slice's
power only where a run of the slice's own has judged the same GDS (the
levels check), so it read 2.158 mW for the top's own cells. The top's
power row keeps the whole-run figure of R19 (159.5 mW). The whole sign-off
of this layout is the release run (R22).
