X1 and X2: clock tree, SRAM clocks and hold margin
=================================================

Both runs start from the same synthesis and placement of the frozen RTL,
with the outline fixed in ``flow/outline.mk``, the slot macros 2 um apart,
the SRAM read registers moved to their ``DOUT`` pins and a buffer for every
eight pins of a shared macro input (commit 492ad1d). They differ only in
the hold margin: 0.2 ns in X1 as in F1, 0.05 ns in X2.

Changes against F1
------------------

- F1's 18 clock pins over 150 ps sat on leaf nets 490 to 860 um long in the
  sparse gated branches (``clk_bist``, ``clk_det``) and near the macros.
  ``post_cts.tcl`` now gives every register further than 150 um from its
  clock driver a local ``sg13g2_buf_16`` (31 buffers on 18 nets).
- F1's hold misses were at the SRAM inputs, which need up to 1.05 ns of hold
  at slow. The SRAMs now hang on trunk buffers that arrive 1.2 ns ahead of
  the register mean at slow.
- The F1 placement left ``u_slot2`` ``A_DOUT[13]`` at 76.1 fF (estimated)
  because its register sat away from the pin. With the registers at their
  pins the worst ``DOUT`` load after placement is 14.5 fF.

The tree's own figures, from ``clocks_cts.txt`` (estimated parasitics)::

    CLOCKS slow clk registers pins 6870 arrival min 2.785 mean 3.009 max 3.486 spread 0.701 slew max 0.121
    CLOCKS slow clk macros pins 9 arrival min 1.518 mean 1.793 max 2.188 spread 0.670 slew max 0.057
    CLOCKS typ clk registers pins 6870 ... mean 2.100 ... slew max 0.096
    CLOCKS fast clk registers pins 6870 ... mean 1.586 ... slew max 0.085

Results
-------

=====================================  ===========  ===========  ===========
Figure                                 F1           X1 (0.2)     X2 (0.05)
=====================================  ===========  ===========  ===========
Setup before repair at the tree (ns)   -1.928       -2.618       -2.618
Hold before repair at the tree (ns)    -1.098       -0.352       -0.352
Hold buffers at the tree               4,234        4,109        192
Setup after the tree (ns)              -0.623       +0.031       +0.031
Setup at global route (ns)             -0.130       -0.326       -0.006
Hold at global route (ns)              +0.097       +0.021       +0.050
Clock-pin slew at slow, tree (ps)      332          121          121
Routed, extracted: setup (ns)          +0.135       +0.587       +0.645
Routed, extracted: hold (ns)           -0.087       +0.102       +0.008
Routed: slew and capacitance misses    1            1            0
Standard cells, final                  61,700       61,108       57,016
Standard-cell area, final (um2)        1,036,640    1,024,870    958,001
=====================================  ===========  ===========  ===========

Of X1's 4,109 hold buffers, 3,966 drive scan inputs. They guard scan hops
between neighbouring flops to a 0.2 ns margin that the routed repair stage
makes unnecessary, so X2 keeps the margin at 0.05 ns. Setup before repair
is worse than in F1 because the SRAM inputs lose the advance. The repair
after the tree recovers it.

X1's routed repair stage found ``u_slot2.rdata[34]`` ``Q`` at 0.36 pF and
added or resized 9 cells, rerouting 17 nets. The flow's final report of X1
then read -0.055 ns of setup on the flow's merged constraints, whose worst
paths start at ``test_mode``, which sign-off holds constant. X2's routed
design needed no repair. On F1's routed database the same stage, then with
20% margins, mended the hold misses (-0.087 to +0.051 ns) but its fanout
buffers cost a ``test_mode`` path 0.16 ns, so it now repairs to 5%
margins.

Sign-off of X2
--------------

``signoff run signoff/maumee_brx.toml -D build=build/x2`` on the layout
groups (function checks and DRC left out)::

    slack setup/func/slow_1p08V_125C   1.086 ns
    slack hold/func/typ_1p20V_25C      0.078666 ns
    clocks slew/func/typ_1p20V_25C     81.142 ps (at most 150); 0 of 7383 pins over
    clocks port_skew/func/slow_1p08V_125C/clk  0.62676 ns (at most 0.5),
        u_mbist.bist_fail[2] at 3.051, mean 2.424; 4 of 101 port registers over
    electrical capacitance/func/slow   worst u_slot2.rdata[55] Q 298.2 fF (at most 300)
    power 64.43 mW, ir drop VDD 0.18533 %, VSS 0.17675 %

Setup, hold, slew, capacitance, fanout, routing, LVS, power and IR pass.
The kit's DRC deck, run alone on the whole GDS (32 minutes), found no
violation, so the 2 um gap between ``u_slot1`` and ``u_slot2`` clears
F1's 260 NW.b1 markers.

.. image:: x2_routed.png
The memory-test registers, which drive the ``bist_*`` ports, arrive 0.63 ns
after the mean at slow. The tree put a 1 ns chain of delay buffers ahead of
``u_cg_bist``, and the SRAM hookup of ``u_slot0`` took the middle of that
chain as its tap, 799 um away, so the chain's fourth buffer drove 0.357 pF
and took 0.43 ns. ``post_cts.tcl`` now puts a second buffer at the tap, so
the long wire to an SRAM never loads a tree net (run X3).
