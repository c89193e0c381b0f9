..
   ==========================================================================
   r12_make_signoff.rst  First make signoff of both levels
   ==========================================================================

=======================================
R12  First make signoff of both levels
=======================================

``make signoff`` was run at commit ``1969266``. It rebuilt both levels
(nothing had changed, so no stage was redone), ran the sign-off command on
the slice and then on the top, each with four cores, and then the
project's own checks. It took 91 minutes, of which the top's run took 62
and its DRC deck alone 55.

The slice gave SIGNOFF PASS again, with the figures of run R8, since its
routed DEF was byte-identical to R8's. The top's first whole run gave
SIGNOFF FAIL on two checks, and passed the 27 others that apply. Its
report, in the order the checks ended, read as below.

======================================================  ======================================================
Report line                                             Figure
======================================================  ======================================================
``PASS  slack        45 of 45 items passed``            setup +100.3 ps at SS, hold +6.4 ps at FF
``PASS  clocks       16 of 16 items passed``            skew 14.2 ps, port skew 5.5 ps, clock slew 25.4 ps
``PASS  ir           2 of 2 items passed``              VDD 1.08%, VSS 1.45% (limit 2%) from 110 bumps
``PASS  power        4 of 4 items passed``              159.9 mW at TT, 158.0 mW of it in the slices
``PASS  drc          3 of 3 items passed``              258 rules, no marker, on 274 windows
``PASS  lvs          7 of 7 items passed``              every pin and port on its net
``PASS  mutants      2 of 2 items passed``              28 of 30 and 17 of 20 caught
``PASS  coverage     3 of 3 items passed``              99.3% lines, 99.3% branches
``PASS  levels       1 of 1 items passed``              the slice's run says PASS on this GDS
``FAIL  structure    4 of 6 items passed``              22 unread AXI inputs, 2 constant outputs
``FAIL  crossings    1 of 2 items passed``              reset synchronizers and ``clk_axi`` paths unlisted
======================================================  ======================================================

Both failures were of the configuration, not of the design. The AXI bits
that the register map never reads, and bit 0 of the responses, which is
always 0, are now allowed with the interface specification's reason. The
two clocks are named as related clocks of one origin, and each reset's
synchronizer is listed as a reset crossing (commit ``2c319da``). An
``--only structure,crossings`` run then passed both.

The project's checks all passed: flat timing (func SS setup +33.66 ps, FF
hold +9.17 ps, shift FF hold +9.17 ps), the scan shift through the routed
netlists, the four-state reset check, the latency of 9 cycles, the cell
check of all six netlists, hold buffers of 2.92% in the slice and 3.05% in
the top, and the floorplan checks of both routed layouts.

The IR figure answers finding DR-10 of the design review. With one source
per bump on the lattice of the specification, section 9, the drop peaks
over the SRAM columns of ``u_slice0`` and ``u_slice1`` at 10.1 mV on VSS,
within the top's 2% share. The fakeram macros have no layout, so their own
grid and drop are not in the figure, and their power is the 3.0 mW and
1.2 mW that the specification assumes.
