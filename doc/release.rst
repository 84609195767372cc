Releases
========

Release 1.2 (not released)
--------------------------

Release 1.2 is a power recovery with the same function, ports, budgets,
memories, outline and pins as release 1.1. It gates about a hundred
register banks with gates of their own, places the descriptor queue as an
array of entries, and builds a clock tree of small buffers with a balance
step after it and a second balance on the routed, extracted database. Main
holds it, and it is not released. Run S12, one ``make signoff`` from a
clean clone of commit 13e8d69, met every numeric target and passed every
sign-off class, but its pin placer had moved 85 of the 97 ports away from
their release 1.1 places (S8 and S9: 71, S10: 85). Since commit 354fdfe
every port is placed from release 1.1's pin placement and ``make
check-pins`` compares the layout with it. The first full run with those
pins, S14, did not converge in the routed clock balance and was stopped
(spread 1.129 ns after two rounds, see ``runs/s13_s14_release_pins.rst``).
Main also holds the repair of three RTL defects (commit 3123b1b). Their
layout is copy S16f of run S16 (``runs/s16_clock_power.rst``): the flow
of commit 776792c up to detailed routing, from a clean clone, and the
routed repair of commit a799e62, which run S17 built again from a clean
clone of commit b48d870. Its sign-off at commit a7c693f ended in
``SIGNOFF PASS``. Its tree uses ``sg13g2_buf_8`` as the tree builder's
root buffer and takes out clock buffers left without a load, and the
routed repair adds no clock balance stage, so the register spread of
``clk`` is 0.985 ns against 0.35 ns, which stays open. The release run has
not been made.

===================================  ===========  ===========  ===========  ===========
Figure                               Target       S16f         S12          S6 (1.1)
===================================  ===========  ===========  ===========  ===========
Power, workload, typical             47 mW        33.17 mW     35.09 mW     64.69 mW
Clock group                          17 mW        12.82 mW     14.76 mW     30.48 mW
Sequential group                     reported     10.55 mW     10.53 mW     24.39 mW
Setup slack, slow                    +0.2 ns      +0.650 ns    +0.278 ns    +0.606 ns
Hold, fast                           0            +0.049 ns    +0.0035 ns   +0.059 ns
Register spread of ``clk``, slow     0.35 ns      0.985 ns     0.350 ns     0.586 ns
Port skew of ``clk``                 0.5 ns       0.397 ns     0.161 ns     0.209 ns
Slew, slow (pins over the limit)     0            0            0            0
Ports at release 1.1's places        97           97           12           97
===================================  ===========  ===========  ===========  ===========

S16f's hold figure is sign-off's worst hold or removal over both modes.
S12's and S6's last row was measured with ``make check-pins`` at commit
354fdfe on the final databases of those runs, S16f's by its own checks.

Changes on main since release 1.1:

- RTL: register-bank gates (commit bd83cce, listed in the plan, section
  Register-bank gating); the report counter as a pending flop and a gated
  total (commit 1f3b789, for run S9's setup report).
- Flow: the queue array, gates at the centroid of their registers, the
  lean tree, patches sized to their load, the slew pass and the balance step
  after the tree, the antenna loop that ends on ``check_antennas``, the
  clock tree report and the spread limit of the final clock report; the
  clock balance on the routed database and the setup margin of the routed
  repair (commits d87b87a to 2fabf83); a delay cell ahead of each reset
  synchronizer (commit 9e79ab7); buffers behind clock gates with slow
  output edges and repeaters on long balance taps (commit 08ff294); four
  rounds of the routed balance, stages past the window's start, setup
  stages held to the window's end (commit 3e05958); upsized cells on clock
  gate enables, a buffer at a load pin left over its slew limit, and
  balance stages that overrun taken out again (commit 13e8d69).
- Pins: every port placed from release 1.1's pin placement
  (``flow/pins.tcl``, commit 354fdfe).
- Defect repairs (commit 3123b1b): the memory-test start ignores
  ``bist_start`` while ``rst_n`` is low and at the first two edges after it
  rises; an idle detector steps once two words are buffered, and a read
  request may rise in the cycle of the grant; the sync window ends at
  d = 5,354. Each has a testbench of its own.
- Routed repair: from the fifth round on the clock balance only takes
  stages out (commit 582b97f), and a capacitance step follows the last
  round (commit 4739c94).
- Clock power (commits 776792c to a799e62): ``sg13g2_buf_8`` as the tree
  builder's root buffer, clock buffers without a load taken out after the
  balance, one round of routed repair in which the clock balance adds no
  stage, and a repeater on the long clock net of a late port register.
- Checks: ``make gate-banks``, the stale-chain testbench that catches
  control mutant 105, power and setup goals in the sign-off configuration,
  ``make check-pins`` and the tree report's check that its walk reaches
  every register (commit ead41ac).

The run records are ``runs/s16_clock_power.rst``,
``runs/s15_t19_defect_repairs.rst``, ``runs/s13_s14_release_pins.rst``,
``runs/s10_s12_signoff.rst``, ``runs/s9_signoff.rst`` and
``runs/s8_signoff.rst``, the trials of the tree are in
``runs/c1_clock_tree_trials.rst`` and those of the routed balance in
``runs/k1_routed_clock_balance.rst`` and
``runs/k7_k8_routed_balance_rounds.rst``.

Release 1.1
-----------

Release 1.1 of maumee-brx is the flat hard macro built from commit
79ecd9e. Its RTL is still the content frozen at commit 29f1c7b. The
layout, the views and every figure below come from run S6, one ``make
signoff`` from a clean checkout of that commit with ``signoff/pending``
empty, followed by ``signoff run signoff/maumee_brx.toml --release`` on the
same build.

``make signoff`` ended in SIGNOFF PASS, and every own check passed with its
damaged-input counterpart rejected. The release run ended in SIGNOFF PASS
too::

    SIGNOFF PASS maumee_brx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS maumee_brx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first line is S6's, the second the release run's. Under the release
bars the record check compared the run's 18 main figures with
``runs/signoff.csv`` (renewed by S6) and passed all 20 of its items. The
release run left out the kit's extra DRC rules because the design has over
10,000 cells (590 rules ran, no marker). S6 ran all 862 rules, also with
no marker. Neither run checked density, because the GDS has no fill.

The candidate before it, run S4 at commit 2de30bc, failed one capacitance
pin (``place29426/X``, 345.2 fF against 300 at slow). Run S5 at commit
bf204ba, with the change to the routed repair stage below, had no
capacitance miss and failed only on the pending row that named it. That
row was removed in 79ecd9e, and S6 wrote the same databases as S5.

What changed since 1.0
~~~~~~~~~~~~~~~~~~~~~~

- Antenna repair keeps a ratio margin of 10% after global routing, after
  detailed routing and in the routed repair stage, against the ratios of the
  kit's cell and SRAM LEF files. On 1.0's layout the margin added no diode
  (run T1). S6 has 105 antenna diodes, against 109 in 1.0. The
  script that ran an edited copy of the kit's antenna deck is gone.
- Each input port's buffer sits at the core edge beside its pin, so that no
  port net is long (``ring_upd`` had 0.318 pF of port net in 1.0).
- Port registers of ``clk`` that the tree clocks more than 0.2 ns after the
  register mean are hung on an earlier net of their own branch. Run S2,
  without this, failed port skew at ``bist_fail[2]`` (0.71 ns).
- The hand-off constraints are one file per mode and corner. ``clk`` and
  ``ring_clk`` are propagated, and every port budget is stated against the
  virtual clocks ``clk_io`` and ``ring_clk_io``, whose latency is the mean
  register arrival at that corner. ``make views`` times the final layout with
  each file and with the flow's own constraints and fails on any violation
  or on a port that differs by more than 10 ps.
- The timing models' check values are timed again on the netlist with the
  derates, over the input transition, and ``make views`` times the block as
  its model and as its netlist at chip level, which must agree within 20 ps
  at every port and corner.
- The hand-off netlist keeps the antenna diodes, whose pins the SPEF names.
- The bench has a fifth run (``short``) and 128 status-age probes, and four
  more mutant survivors are proved equivalent by our own proofs.
- The plan's size estimate is corrected to 40,000 logic cells.
- The routed repair stage upsizes a driver that is still over its
  capacitance limit after ``repair_design`` to the next cell of its family.
  In S6 it upsized ``place29426`` to ``sg13g2_buf_2``, and the worst pin is
  289.3 fF at slow.
- The flow and check scripts were reworded, with no change of function.

Release 1.0 stays buildable from commit fd38cfd.

Contents
~~~~~~~~

``make views`` writes the hand-off views into ``build/views`` from the final
database. None of them is committed, and each is rebuilt by ``make signoff``.

======================================  ===============================================
File                                    Content
======================================  ===============================================
``maumee_brx.gds``                      full layout with the SRAMs, no density fill
``maumee_brx.lef``                      abstract with pins, supplies and obstructions
``maumee_brx.v``                        flat scan netlist with the antenna diodes
``maumee_brx_<corner>.lib``             timing model, functional mode
``maumee_brx_<corner>.spef``            parasitics, capacitance x 1.12, 1 or 0.88
``maumee_brx_func_<corner>.sdc``        constraints of functional operation
``maumee_brx_shift_<corner>.sdc``       constraints of scan shift
======================================  ===============================================

Each ``<corner>`` is ``slow``, ``typ`` or ``fast``.

:doc:`integration` describes the pins, supplies, clocks, resets, port
budgets, scan, memory test and keep-outs, and what each view covers.

Figures
~~~~~~~

All figures are from run S6 (commit 79ecd9e, ``make signoff``), at the
slow corner (1.08 V, 125 C) unless stated.

=============================================  ======================  ==========================
Figure                                         Limit                   S6
=============================================  ======================  ==========================
Setup slack, ``clk`` at 8.695 ns               0 ns                    +0.606 ns
Hold and removal slack, every corner and mode  0 ns                    +0.059 ns (hold, fast)
Clock-pin slew, typical                        150 ps                  88 ps
Port skew of ``clk``                           0.5 ns                  0.209 ns
Capacitance, worst pin                         300 fF                  289.3 fF
Static IR drop, VDD and VSS                    3%                      0.205% and 0.150%
Power, sustained workload, typical             none                    64.7 mW
DRC (kit deck), LVS, routing, antenna          clean                   clean
Die                                            3,140,860 um2           2163.84 x 1451.52 um
Logic cells, buffers and ties aside            60,000                  39,888
Report window                                  475,000 ns              423,229 ns
Stamping latency                               275,000 ns              239,991 ns
Stamping latency spread                        625 ns                  0 ns
Detector cycles for 64 bursts                  16,384                  16,384
Line and branch coverage                       90%                     99.8% and 99.4%
Mutants caught, full and control draw          26 of 30, 14 of 20      26 of 30, 16 of 20
Bench, processor time of the five runs         40 s                    36.6 s
=============================================  ======================  ==========================

The bench passes on the RTL and, in gate-level simulation, on the
synthesized and final netlists from three random starts and all ones. The
run record of S5 and S6 in ``runs/`` has the runs' report lines, and
those of S4 and T4 the capacitance miss and its repair.

Open items
~~~~~~~~~~

- The first 40 bits of a report are sampled at the previous timing phase,
  as the plan states (model test kept as a listed miss). The
  synchronization sequence has not been compared with a copy of the
  standard.
- Control mutant 105 survives. It is a real difference that the bench does
  not reach.
- The bench's processor time varies from run to run and meets the 40 s
  with little room: 36.6 s in S6, 39.6 s in S5, and 41.6 s in the release
  run, which had measurement sessions running beside it.
- The kit's fast SRAM views are characterized at -55 C and the fast
  standard cells at -40 C. The GDS has no density fill, so the chip's fill
  must cover the block.

Release 1.0
-----------

Release 1.0 of maumee-brx is the flat hard macro built from commit
fd38cfd. Its RTL is the content frozen at commit 29f1c7b. The layout,
the views and every figure below come from run S1, one ``make signoff``
from a clean checkout of that commit, followed by ``signoff run
signoff/maumee_brx.toml --release`` on the same build.

``make signoff`` ended in SIGNOFF PASS with ``signoff/pending`` empty, and
every own check passed. The release run on the same build ended in SIGNOFF
PASS too::

    SIGNOFF PASS maumee_brx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Under the release bars the record check compared the run's 18 main figures
with ``runs/signoff.csv`` (renewed by S1) and passed all 20 of its items. Sign-off left out the
kit's extra DRC rules in the release run because the design has over 10,000
cells (590 rules ran, no marker). The run of S1 ran all 862 rules, also with
no marker. Neither run checked density, because the GDS has no fill.

Contents
~~~~~~~~

``make views`` writes the hand-off views into ``build/views`` from the final
database. None of them is committed, and each is rebuilt by ``make signoff``.

==============================  ==============================================
File                            Content
==============================  ==============================================
``maumee_brx.gds``              full layout with the SRAMs, no density fill
``maumee_brx.lef``              abstract with pins, supplies and obstructions
``maumee_brx.v``                flat scan netlist, no supplies
``maumee_brx_slow.lib``         timing model, slow corner (1.08 V, 125 C), func
``maumee_brx_typ.lib``          timing model, typical corner (1.2 V, 25 C), func
``maumee_brx_fast.lib``         timing model, fast corner (1.32 V, -40 C), func
``maumee_brx_slow.spef``        parasitics, capacitance x 1.12
``maumee_brx_typ.spef``         parasitics, nominal
``maumee_brx_fast.spef``        parasitics, capacitance x 0.88
``maumee_brx_func.sdc``         constraints of functional operation
``maumee_brx_shift.sdc``        constraints of scan shift
==============================  ==============================================

:doc:`integration` describes the pins, supplies, clocks, resets, port
budgets, scan, memory test and keep-outs, and what each view covers.

Figures
~~~~~~~

All figures are from run S1 (commit fd38cfd, ``make signoff``), at the
slow corner (1.08 V, 125 C) unless stated.

=============================================  ======================  ==========================
Figure                                         Limit                   S1
=============================================  ======================  ==========================
Setup slack, ``clk`` at 8.695 ns               0 ns                    +0.367 ns
Hold and removal slack, every corner and mode  0 ns                    +0.021 ns (removal, shift,
                                                                       fast)
Clock-pin slew, typical                        150 ps                  89 ps
Port skew of ``clk``                           0.5 ns                  0.385 ns
Capacitance, worst pin                         300 fF                  286.6 fF
Static IR drop, VDD and VSS                    3%                      0.202% and 0.162%
Power, sustained workload, typical             none                    64.8 mW
DRC (kit deck), LVS, routing, antenna          clean                   clean
Die                                            3,140,860 um2           2163.84 x 1451.52 um
Logic cells, buffers and ties aside            60,000                  39,888
Report window                                  475,000 ns              423,229 ns
Stamping latency                               275,000 ns              239,991 ns
Stamping latency spread                        625 ns                  0 ns
Detector cycles for 64 bursts                  16,384                  16,384
Line and branch coverage                       90%                     99.8% and 99.4%
Mutants caught, full and control draw          26 of 30, 14 of 20      26 of 30, 15 of 20
=============================================  ======================  ==========================

The bench passes on the RTL and, in gate-level simulation, on the
synthesized and final netlists from three random starts and all ones.
The run record of S1 in ``runs/`` has the run's report lines and the
history by violation class.

Open items
~~~~~~~~~~

None of these is a sign-off item, and ``signoff/pending`` is empty.

- The first 40 bits of a report (ramp-up and sync) are sampled at the
  channel's previous timing phase and frequency offset, as the plan states,
  and can differ from the transmitted bits. The payload bits 40 to 255
  match in every case. The model test that compares all 256 bits stays in
  as a listed miss.
- The 24-bit synchronization sequence was typed from the standard's text
  and has not been compared with a copy of the standard.
- The design has 39,888 logic cells against the plan's 30,000, mostly in
  the correlator's descriptor queue, which is held in flops.
- Mutant draw 29 is caught by two of the 32 status-age probes. Three
  survivors of the control draw have not been analysed.
- The kit's fast SRAM views are characterized at -55 C and the fast
  standard cells at -40 C. The GDS has no density fill, so the chip's fill
  must cover the block.
- The views have not been timed at chip level.
