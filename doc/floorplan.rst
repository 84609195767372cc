Floorplan and power
===================

The block is a flat rectangle, 1.5 times as wide as it is tall, with the
samples entering on the west edge and the reports leaving on the east edge.
The eight SRAMs form three groups: a row along the south edge, a row along
the north edge, and an interior group east of centre. Logic fills the band
between the rows. ``flow/floorplan.py`` computes every position from the
synthesized area and writes them as Tcl that finds each macro by its
instance name and master.

Outline
-------

The core is sized so that standard cells and macros fill 53% of it at the
start:

.. math::

   A_{core} = (A_{cells} + A_{macros}) / 0.53, \quad
   H = \sqrt{A_{core} / 1.5}, \quad W = 1.5 H

H is rounded up to whole rows (3.78 um) and W to whole sites (0.48 um). The
die adds 10.08 um on the west and east sides and 11.34 um on the south and
north sides, which leaves room for the pins and their buffers.

The macros take 868,589 um2.

The outline was sized this way from the synthesis of the RTL at commit
29f1c7b (749,531 um2 of cells) and has been frozen since RTL freeze. Its
numbers are kept in ``flow/outline.mk``, which both the flow and
``flow/floorplan.py`` read. No synthesis setting can therefore move or grow
it. The floorplan check now holds synthesis to 53% of that core instead.

==================  ==================  =======================
Item                Size (um)           Note
==================  ==================  =======================
Core                2143.68 x 1428.84   3.063 mm2, 52.8%
Die                 2163.84 x 1451.52   3.141 mm2, 1.49:1
==================  ==================  =======================

The south row sets the smallest outline. It needs 1,717.76 um of core width
with its halo, so the core must be at least 1.967 mm2 and the cells at least
174,000 um2 at 53%. The generator checks that the macros fit the fixed
core before it writes anything.

Macros
------

Every signal pin of the kit macros lies on the bottom edge in the R0
orientation. R0 therefore faces the pins south and MX faces them north.
Rotated orientations are not used, because the supply pins must stay
upright on Metal4 to meet the Metal5 straps.

==============  ==========  ======  ===========================================
Instance        Size (um)   Orient  Position
==============  ==========  ======  ===========================================
``u_pfb_dl``    416.64 x    MX      south row, flush with the west and south
                191.34              core edges
``u_fft_buf``   416.64 x    MX      south row, 40 um east of ``u_pfb_dl``
                118.78
``u_cor_st``    784.48 x    MX      south row, 40 um east of ``u_fft_buf``
                64.36
``u_cor_hist``  784.48 x    R0      north row, 10 um west of ``u_slot0``
                191.34
``u_slot0``     784.48 x    R0      north row, flush with the east and north
                191.34              core edges
``u_slot1``     784.48 x    MX      interior, on top of ``u_slot2``
                191.34
``u_slot2``     784.48 x    R0      interior, blank edge 2 um below ``u_slot1``
                191.34
``u_surv``      402.61 x    R0      interior, 40 um east of the slot pair,
                219.77              centred on it
==============  ==========  ======  ===========================================

The rows are derived as follows.

- South row: 416.64 + 40 + 416.64 + 40 + 784.48 = 1,697.76 um, plus the
  20 um halo on its open east end. The two 40 um channels carry the south
  ports.
- North row: 784.48 + 10 + 784.48 = 1,578.96 um, plus the west halo.
  ``u_cor_hist`` sits over the centre and no port uses the north edge.
- Interior group: the slot pair (784.48 x 384.68 um) and ``u_surv`` are
  1,227.09 um wide with their channel. Of the remaining core width, 40% lies
  east of the group for the detector and formatter, and 60% west of it for
  the front end and correlator. This puts the centre of the group 92 um east
  of the centre of the core. The group is centred vertically between the
  rows, with 331 um of logic above and below it.

Every macro has a 20 um halo. Rows are cut 20 um short of each macro, and a
hard placement blockage over the macro and its halo also keeps global
placement out. Any two macros are at least 40 um apart, except the slot pair,
whose blank edges face each other 2 um apart, and the north row, whose 10 um
gap is covered by the halos. With the slot pair abutted, the Metal2 shapes
of the two macros came 0.05 um apart on the shared edge, and the kit's DRC
deck reported M2.b there. With a 1 um gap the deck reported NW.b1 (the PWell
between the NWells of the two macros must be at least 1.8 um wide). The gap
is therefore 2 um. Over the macros only Metal5 is free for signals.

Pins
----

The generator gives each group of ports a region, and the pin placer spreads
the pins inside it. Signal pins are on Metal2 (south edge) and Metal3 (west
and east edges).

The pin placer follows the placement, so a new placement moves the pins
inside their regions. Release 1.2's first layouts (runs S8 to S12) had 85 of
the 97 ports away from their release 1.1 places, and the report port 560 um
further south. Since release 1.2 the pins are therefore fixed at release
1.1's places: ``flow/pins.tcl`` holds the pin placer's choice in the flow of
commit 79ecd9e (``make release-pins`` writes it again from that commit), and
``flow/scripts/release_pins.tcl`` places every port from it before global
placement. ``make check-pins`` compares each port of the final layout with
it, CI does the same on the placed design, and ``check-pins-bad`` shows the
check rejecting a pin moved by one track.

==========================================================  =====  ==================================
Ports                                                       Edge   Region (core coordinates, um)
==========================================================  =====  ==================================
``smp_*``                                                   west   211 to 1338, above the south row
``rpt_*``                                                   east   0 to 1127, below the north row
``clk``, ``rst_n``, ``bist_*``, ``scan_en``, ``test_mode``  south  channel between ``u_pfb_dl`` and
                                                                   ``u_fft_buf`` (417 to 457)
``ring_*``, ``scan_in*``, ``scan_out*``                     south  channel between ``u_fft_buf`` and
                                                                   ``u_cor_st`` (873 to 913)
==========================================================  =====  ==================================

Power grid
----------

The grid has three levels, and TopMetal2 stays empty for the chip grid.

=========  ==================  =========  ==========  =============================
Layer      Use                 Width      Pitch       Connects to
=========  ==================  =========  ==========  =============================
Metal1     rails on each row   0.44 um    3.78 um     TopMetal1 (via stacks)
Metal5     straps over SRAMs   2.0 um     30 um       SRAM Metal4 pins, TopMetal1
TopMetal1  straps, block pins  2.2 um     75.6 um     chip TopMetal2
=========  ==================  =========  ==========  =============================

Metal5 runs parallel to the rails, and Metal5 straps over the logic would
only block the rail via stacks. They are therefore placed only over the
SRAMs, in a macro grid. Each SRAM has its supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) on upright Metal4 stripes, with ``VDD!`` only on
the 38.8 um next to the signal pins. VDD straps lie 5 um above each 30 um
step from the macro edge and VSS straps 20 um above it. At least one VDD
strap therefore crosses ``VDD!`` and one crosses ``VDDARRAY!`` in both
orientations.

The chip grid feeds the block only where its TopMetal2 straps cross our
TopMetal1 straps. We assume one chip strap of each net every 200 um, running
west to east, VDD at y = 100, 300, ... 1300 um and VSS at y = 200, 400, ...
1400 um from the die's south edge. Our TopMetal1 straps run south to north,
VSS at x = 23.68 + 75.6 k um and VDD at x = 61.48 + 75.6 k um. That gives
196 VDD and 203 VSS feed points, which ``scripts/power_sources.py`` writes
into the ``[power]`` table of ``signoff/maumee_brx.toml`` for the IR drop
analysis. The integrator must place the chip straps at these positions or
closer.

A first estimate assumes 100 mW for the block (83 mA at 1.2 V, or
27 mA/mm2).

- A TopMetal1 strap (0.021 ohm/sq, 2.2 um wide) collects a 75.6 um wide
  strip and is fed every 200 um. Its drop is J x 75.6 x (0.021 / 2.2) x
  200\ :sup:`2` / 8, about 0.1 mV.
- A Metal1 rail (0.135 ohm/sq, 0.44 um wide) collects a 3.78 um strip and is
  fed every 75.6 um. Its drop is under 0.1 mV.
- Each rail crossing has a via stack from Via1 to TopVia1. Even with a
  single cut on each level it is 84 ohm (four 20 ohm cuts and one 4 ohm
  cut). It carries the current of 3.78 x 75.6 um2 of logic, 8 uA, so
  0.7 mV.

The sum is about 1 mV per rail, against 36 mV (3% of 1.2 V). The figure
rests on the assumed power and is only an estimate until sign-off analyses
the routed design with the activity of the workload.

Scan
----

``flow/scripts/scan_replace.tcl`` runs after the floorplan and before the
grid. It rebuilds each flop as its scan equivalent under the same name
(``sg13g2_dfrbpq_1`` becomes ``sg13g2_sdfrbpq_1``, and so on), because
``swapMaster`` refuses masters with different pins. SCE is connected to
``scan_en`` in the same step.

``flow/scripts/scan_stitch.tcl`` runs after the first global placement.
It traces each flop's clock pin back through buffers and clock gates to
``clk`` or ``ring_clk``.

- Chain 7 takes every ``ring_clk`` flop.
- Chains 0 to 6 take the ``clk`` flops in seven strips of equal count from
  west to east.
- Each strip runs up its western half and down its eastern half, so both
  ends lie near the south ports.
- No chain ends on the first stage of a synchronizer. Such a stage is a
  flop that samples another clock's flop directly, or a reset synchronizer
  stage that loads a constant under a port's reset.

The final global placement then sees the chains.

Macro pins
----------

``flow/scripts/macro_pins.tcl`` runs after global placement, before the
first repair. It finds the register that each SRAM ``DOUT`` pin drives and
moves it under that pin, just outside the halo, because the kit's SRAM
outputs are characterised only up to 64 fF and the read path has under
2 ns to spare. A net that reaches several pins of one SRAM (a common bit
mask, the BIST data pattern) gets a ``sg13g2_buf_4`` at that SRAM for every
eight of its pins. ``make place`` then reports the worst ``DOUT`` load and
the worst slew at the SRAM inputs.

The same script moves each input port's buffer to the core edge beside its
pin. Global placement pulls it towards its loads, which left the buffer of
``ring_upd`` 949 um from its pin in S1 (0.318 pF of port net at slow). A
timing model lumps a port net into its pin capacitance, so the chip's driver
then saw too much delay there. With the buffer at the pin, the buffer drives
the long net instead. The south pins lie between SRAM halos, so their buffers
land 100 to 190 um from the pin after legalization.

Clock tree
----------

Most of the block's power is in the clock network, so the tree is built for
load rather than for drive. The tree builder clusters the leaves by eight,
because the kit's fanout limit of 8 holds on clock nets too, and drives
each cluster with a ``sg13g2_buf_4``. Inside the tree it chooses among
``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_8``, its root buffer is
a ``sg13g2_buf_8``, the trunk gets a buffer every 200 um, and no dummy
loads are added. The builder uses its root buffer at the root of every
gated subtree and for every delay buffer too. With ``sg13g2_buf_16`` there,
the tree stage on run S15's placement drew an estimated 21.4 mW in the
clock group, against 14.6 mW with ``sg13g2_buf_8``, and spread by 0.641 ns
against 0.495 ns at slow (trials T21D and T21A,
``runs/s16_clock_power.rst``). Release 1.1 let the builder choose freely,
and it used ``sg13g2_buf_16`` at every level with 536 dummy loads (run B1).

About a hundred register-bank gates hang below the clock. The tree builder
treats each gate as a sink with the delay of its own subtree and delays the
register tree to match, which it does only roughly. Several scripts around
it place the gates and finish the balance:

- ``flow/scripts/queue_array.tcl`` places the descriptor queue before global
  placement as 64 tiles of 76 x 101 um, one entry of 41 flops in each, in
  four columns on every other row with the entry's gate in the middle
  (``BRX_QUEUE_REGION``, 16 columns). Placement would otherwise keep the 64
  flops of each bit together and spread an entry over about 600 um.
- ``flow/scripts/pre_cts.tcl`` moves every other gate to the centroid of
  the registers it clocks and takes the SRAM clock pins off the clock.
- ``flow/scripts/post_cts.tcl`` drives the clock pins of each SRAM from a
  buffer at the SRAM, fed through a buffer at the nearest tree buffer whose
  output arrives at least ``BRX_SRAM_CLOCK_ADVANCE`` (1.0 ns) plus one
  buffer delay ahead of the register mean at slow. The SRAM inputs need up to
  1.05 ns of hold at slow and have about 5 ns of setup slack, while the read
  paths bind, so the early clock moves time to the read paths. Both buffers
  are sized to their load (pins and wire at 0.2 fF/um).
- Registers further than ``BRX_CLOCK_SINK_REACH`` (150 um) from their clock
  driver are grouped by eights within 80 um and get a buffer each, at least
  a ``sg13g2_buf_4``. The builder still hangs some registers of sparse
  branches on distant leaves.
- A clock gate whose loads see more than 0.15 ns of slew at slow gets an
  ``sg13g2_buf_8`` at its output (``clock_gate_buf``). The kit's gate comes
  in one size, ``sg13g2_slgcp_1``, and some gates drove their subtree's root
  over several hundred um of wire (0.64 ns of slew behind ``u_cg_fmt`` in
  run S9), where every change of that wire moved the whole subtree.
- A clock buffer whose loads see more than 0.1 ns of slew at slow is made
  one size stronger, in up to three rounds. Some inner nets of the lean
  tree ended with slow edges that delayed their leaves by up to 0.3 ns.
- The balance step moves every gate, then every leaf buffer, whose
  registers arrive more than ``BRX_CLOCK_WINDOW`` (0.12 ns) from the
  register mean at slow. A late one, or an early gate, is hung through a
  buffer sized to its wire on another net of its own branch (never outside
  its gate) whose arrival, with 0.1 ns for the buffer and 0.2 ns per mm of
  wire, puts it at the mean. The new tap is the nearest such point within
  ``BRX_CLOCK_TAP_REACH`` (1500 um) that has a free load. A tap wire longer
  than ``BRX_CLOCK_TAP_SEGMENT`` (400 um) is cut into equal segments by
  repeaters (``clock_tap_repeater``) of the tap buffer's size, and each
  repeater is counted as another 0.1 ns. In run S9, 82 of the 236 taps were
  longer than 400 um (up to 1,235 um), and routing moved the registers
  behind the longest by up to 0.4 ns against the routed balance's
  prediction. An early leaf gets buffer stages ahead of its registers
  instead.
- Right after the tree is built, a clock net that a buffer drives with
  more than 8 loads (the kit's fanout limit) is split by position into
  groups of at most 8, each behind an ``sg13g2_buf_16``. The tree builder
  drove 16 buffers from the root of ``u_ring.u_cg_cfg_copy``'s subtree in
  run S14 and trial T16, and sign-off failed that pin.
- After each balance pass, and once more after the port register taps
  below, the slew pass runs again, because legalization moves a repeater
  planned over an SRAM to the macro's edge and leaves its tap to drive the
  whole crossing. In run S14 such taps of ``sg13g2_buf_2`` to
  ``sg13g2_buf_8`` drove about 600 um across the middle SRAMs, read up to
  1.1 ns of slew once routed, and the routed balance did not converge
  behind them. On S14's placement the pass after each balance took the
  clock buffers over 0.1 ns of slew after the tree from 280 to 123 (all
  ``sg13g2_buf_16``) and the spread after the routed repair to 0.272 ns
  (trial T16, ``runs/s13_s14_release_pins.rst``).
- A port register that arrives more than 0.2 ns after the register mean is
  hung on an earlier net of its own branch, 0.35 to 0.65 ns before the mean,
  through a buffer at the register and one at the tap, as in release 1.1.
- Then every clock buffer that drives nothing, directly or through other
  such buffers, is taken out: taps and repeaters that a later balance pass
  left when it hung their leaf or gate elsewhere, and delay buffers that
  the builder left so. In trial T21F they were 145 buffers, and the tree
  drew an estimated 13.1 mW against trial T21A's 14.6 mW. Taken out between the balance passes instead (trial
  T21E), they changed which leaves the later passes moved, and the tree
  drew more.
- The reset pins that ``rst_n`` and ``ring_rst_n`` reach through buffers
  alone (both stages of each reset synchronizer) get an
  ``sg13g2_dlygate4sd3_1`` ahead of them. In scan shift the resets are timed
  like data from the register mean, and run S8 missed their removal check
  by 0.077 ns at fast; the functional constraints hold no hold check on the
  resets, so the flow's hold repair does not see it.

``make cts`` writes ``clocks_cts.txt`` (arrival, spread and clock-pin slew
at each corner) and ``clock_tree_cts.txt`` (buffers by size, dummy loads,
patches, stages, insertion delay and, for every gate, its stages, subtree
delay and lateness, from ``flow/scripts/report_clock_tree.tcl``).
``make signoff`` writes both again on the final layout and fails if the
register arrival spread of ``clk`` at slow is over 0.35 ns. The tree report
walks from the clock ports through buffers, inverters, delay cells and gates,
and fails if the walk reaches fewer register clock pins than the timer
clocks. Up to commit 50d33f2 the walk stopped at the routed balance's delay
cells, so the final reports of S9 to S12 left out the gates and registers
behind them (41 gates and 2,208 registers in S12); their spread and power
figures come from other reports and stand.

Timing is then repaired once with the tree built. Hold repair works to a
margin of 0.05 ns, and ``repair_design`` runs again after it so that no
delay cell is left over its capacitance limit. ``make cts`` writes
``clocks_cts.txt`` (arrival, spread and clock-pin slew of registers and
SRAMs at each corner, from ``flow/scripts/report_clocks.tcl``).

Repair on the routed design
---------------------------

``make route`` ends with ``flow/scripts/repair_routed.tcl``. A first
OpenROAD run extracts the routed design and reads setup, hold, slew and
capacitance from the timer. Only if one of them fails, a second run reads
the routed database again, because extraction drops the patches that the
router holds in memory. It repairs with the extracted parasitics, moves only
the cells that it added or resized, reroutes their nets and writes
``5_route.odb`` again. Because it is part of ``make route``, it also runs in
``make final`` and in ``make signoff``. It finds the cells to repair by
query, not by name.

Since commit a799e62 the flow runs one round (``BRX_REPAIR_ROUNDS``; a
second stopped in ``repair_design`` with RSZ-0074 in run S16), and since
commit 1db7a23 the clock balance below adds no stage
(``BRX_CLOCK_ECO_ADD_ROUNDS`` = 0):
it only makes late branch buffers with slow edges stronger and takes out
delay stages ahead of late branches. With the tree of commit 776792c every
balance that added stages on run S16's routed database left the spread
between 0.96 and 1.15 ns after its first round, against 1.04 ns before it,
with setup and hold worse, and the one that added most (1,039 stages)
would also have taken the clock group towards its goal of 17 mW
(``runs/s16_clock_power.rst``). The register spread of ``clk`` is
therefore about 1.0 ns on the final layout, against the release 1.2 target
of 0.35 ns, which stays open. A port register clocked more than
``BRX_PORT_CLOCK_LATE`` (0.35 ns) after the register mean at slow gets an
``sg13g2_buf_8`` repeater at the middle of the first net of its clock path,
from the register up, that has one load and spans more than
``BRX_CLOCK_TAP_SEGMENT`` (400 um), since sign-off holds port registers
within 0.5 ns of the mean: in S16 ``u_mbist.bist_fail[6]`` came out
0.53 ns after it, behind 620 um of such wire.

The repair run can also balance the clock on the extracted wires
(``flow/scripts/clock_balance_routed.tcl``), and a round is also called for
when the register arrival spread of ``clk`` at slow is over
``BRX_CLOCK_ECO_WINDOW`` (0.22 ns) plus 0.02 ns or the setup slack is under
``BRX_CLOCK_ECO_SETUP`` (0.25 ns). The tree is balanced above on estimated
wires, and in run S8 the spread read 0.49 ns there and 1.17 ns after
routing: the balance taps drive up to about 1,000 um of wire, which read up
to 0.45 fF/um extracted against 0.2 fF/um estimated, and the weak
``sg13g2_slgcp_1`` gates drive whole subtree roots, whose delay moves with
every change of their wire. The balance has three steps, each judged by the
timer on the extracted parasitics as it goes:

1. A clock buffer whose loads see more than ``BRX_CLOCK_ECO_SLEW`` (0.2 ns)
   of slew, with registers more than 0.1 ns after the median, is made one
   size stronger, in up to three rounds.
2. From the clock port down, a branch whose registers all arrive before the
   window gets ``sg13g2_buf_2`` (about 0.1 ns) and ``sg13g2_dlygate4sd1_1``
   (about 0.2 ns) stages ahead of its clock input, as far as its latest
   register allows, and early registers on a leaf net get stages of their
   own. A stage may take a branch past the window's start as far as its
   latest register allows, since the smallest stage is 0.1 ns and a branch
   0.08 ns early would otherwise stay where it is. A delay stage of this
   balance or of the balance after the tree ahead of a branch that arrives
   after the window is taken out. The first pass
   centres the window on the median, two more end it at the latest register.
   Branches that clock an SRAM are left alone.
3. A register that captures with less setup slack than
   ``BRX_CLOCK_ECO_SETUP`` gets stages ahead of its own clock pin, as far as
   the paths that it launches and the window's end of step 2 allow. Up to
   run S9 this took ``rpt_ready`` to ``u_fmt.report_count`` (3.3 ns of logic
   after the 4.3 ns budget) past the window, further in each round.

After the timing repair, two steps catch what it left in run S10. Each
cell of size 1 on a path to a clock gate's ``GATE`` pin with less setup
slack than ``BRX_CLOCK_ECO_SETUP`` takes the next size: the balance clocks
the launching registers later while a gate high in the tree keeps its early
clock, and the enable of ``u_cg_det`` came out at +0.183 ns at slow in
sign-off. A load pin still over its slew limit gets an ``sg13g2_buf_4``
beside it: ``u_slot1``'s ``A_BIST_WEN``, 800 um from its driver, stayed
0.016 ns over its limit through three rounds of ``repair_design``. A stage
of the balance that the timer finds longer than its branch allows is taken
out again, and the window is 0.22 ns, 0.13 ns inside the limit: in S10's
third and fourth rounds routing moved the spread out by 0.08 ns against the
prediction.

When the settings allow them, up to ``BRX_REPAIR_ROUNDS`` rounds run, each
on a fresh extraction, and one more extraction reports the result; runs
S15 and earlier ran up to six. Rounds after the first
``BRX_CLOCK_ECO_ADD_ROUNDS`` (four in S15) add no clock stage. They only
take stages of earlier rounds out of branches that arrive late, of any
size, and repair timing as the other rounds do. In run S15 the stages of the
first four rounds were legalized up to 150 um from the pins that they
drive, with every unchanged cell locked, and read up to 0.6 ns against the
0.1 to 0.2 ns planned. Each round then delayed the rest of the tree to meet
them, and the memory test's branch ended 0.9 ns late. The two rounds that
only take stages out came within 0.06 ns of their predictions and left a
spread of 0.429 ns (run T19). Since commit 10bc8ff a chain of new stages
whose legalized places lengthen its clock path, from the chain's driver
through each stage to its loads, by more than twice
``BRX_CLOCK_ECO_MOVE`` (80 um) is taken out again right after
legalization. A tighter rule took out most of what the balance needed:
stages that cannot be placed beside their pins stand in crowded bins, and
their branches stayed early (trials T22 and T23). The third and fourth rounds change only branches of up to
``BRX_CLOCK_ECO_LOCAL`` (64) registers: a stage added or removed above a
larger branch changes a trunk net, whose new wire moved whole subtrees by up
to 0.1 ns against the prediction. Each round writes the arrivals that it predicts
(``clock_eco_N.txt`` in the reports), so that the next extraction shows how
far routing moved them. On S8's routed database the first round's large
changes (about 110 cells, 60 buffers resized) came out about 0.12 ns later
on average than predicted and up to 0.25 ns later behind the detector's
gate, whose ``sg13g2_slgcp_1`` drives 365 um of wire; a later round's small
changes came out within 0.01 ns (0.520 ns predicted, 0.523 ns extracted).
Since commit 2fabf83 no stage is added or removed on a net that a clock
gate drives. In run S9 (commit 2fabf83) the three rounds predicted 0.363,
0.342 and 0.323 ns, the extractions after them read 0.708, 0.533 and
0.415 ns, and the final clock report 0.410 ns against the limit of
0.35 ns. The long balance taps of the step after the tree and the gates
that drive long nets moved most (``runs/k1_routed_clock_balance.rst``,
``runs/s9_signoff.rst``).

Flow and checks
---------------

The flow is OpenROAD-flow-scripts with ``flow/config.mk``. Synthesis maps
against the slow corner with ``ABC_AREA`` and removes the ABC buffers at the
floorplan. Every repair step sees the slow and fast corners. Signal routing
is held to Metal2 to Metal5.

=========================  ==============================================================
Target                     Result
=========================  ==============================================================
``make synth``             synthesized netlist
``make floorplan``         outline, macros, pins, scan flops and grid
``make place``             placed design with stitched chains
``make cells``             logic cells per unit without ABC buffers, from a
                           hierarchical synthesis (``NSTATES=`` selects the trellis size)
``make ci-place``          flow through global and detailed placement, then both checks below
``make check-floorplan``   outline, utilization, macros, halos, pins, layers and chains
``make early``             sign-off's early run on the placed database
=========================  ==============================================================

``make ci-place`` fails on any of the following:

- a constraint query that matches nothing (the committed SDC is read with
  its queries watched),
- any report of ``check_setup``,
- a macro that is not fixed, lies outside the core, is off the
  manufacturing grid, overlaps another or has a row under it,
- a supply pin that is not on its net, a supply grid that
  ``check_power_grid`` finds open, or block supply pins off TopMetal1.

``make check-floorplan-bad`` runs the floorplan check on a copy of the
placed design with ``u_slot0`` turned to R180, a cell moved into its halo and
``rpt_valid`` moved to the west edge. It passes only if the check rejects
that copy.

Status
------

The runs that decided this floorplan and flow are recorded in ``runs/``,
which has a table of them. The outline, macro positions, pins and grid have
been unchanged since run X1, the first with the 2 um slot gap. With the
200 um feed, sign-off gave a static drop on VDD of 0.19% on the layout of
run F1 and 0.19% on that of run X2. The signed-off layout of run S1 (commit
fd38cfd) drops 0.20% on VDD and 0.16% on VSS with that feed.
