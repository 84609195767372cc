X3: SRAM clock taps behind their own buffer
===========================================

X3 is X2 with one change in ``post_cts.tcl`` (commit ae477fa). Each SRAM
clock now hangs on a new buffer placed at its tree tap, so the long wire to
the macro loads that buffer and never a tree net. The routed repair stage
also judged the slow and fast corners with sign-off's capacitance scaling
(1.12 and 0.88) from this commit on.

Cause
-----

X2 failed the port-skew limit by 0.127 ns at slow::

    clocks port_skew/func/slow_1p08V_125C/clk  0.62676 ns (at most 0.5),
        u_mbist.bist_fail[2] at 3.051, mean 2.424; 4 of 101 port registers over

The tree put a 1 ns chain of delay buffers ahead of ``u_cg_bist``. The
hookup of ``u_slot0``'s clock took the middle of that chain as its tap,
799 um from the macro, and the chain's fourth buffer then drove 0.357 pF in
0.43 ns. Every memory-test register behind the gate arrived late.

Result
------

Sign-off on the layout groups of X3 (``-D build=build/x3``, function checks
and DRC left out):

===============================  ===========  ===========
Class                            X2           X3
===============================  ===========  ===========
Setup, worst (ns)                +1.086       +0.339
Hold, worst (ns)                 +0.008       +0.030
Clock port skew                  FAIL 0.627   PASS
Clock-pin slew                   pass         pass (16 of 16 items)
Capacitance (fF, limit 300)      298.2        FAIL 355.5
Slew                             pass         pass
===============================  ===========  ===========

The skew is fixed. Two SRAM read registers of ``u_slot2`` now failed the
capacitance limit::

    electrical capacitance  u_slot2.rdata[37] Q 355.5 fF, u_slot2.rdata[33] Q 344.4 fF

Those registers sit at their ``DOUT`` pins and drive the read data about
800 um around the slot pair to the detector. In X2 the worst of them read
298.2 fF, just inside the limit, so the margin was never there. The routed
repair stage did not mend them, because the flow's own capacitance reading
with the 1.12 scaling stayed under its 5% margin.

Fix
---

``macro_pins.tcl`` now gives every moved ``DOUT`` register the
double-strength scan flop (``sg13g2_sdfrbpq_2``, 600 fF limit) in place of
the single one (commit 93bd6d5). This is a cell choice at placement, before
the tree, so timing repair sees it from the start. The final run checks it.

Not checked on X3: DRC, LVS, the function checks and IR, which are
unchanged in kind from X2. The X3 database was not kept.
