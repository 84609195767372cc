# maumee-brx

maumee-brx is the baseband receiver of a VDL Mode 4 ground station, built as
a flat hard macro on IHP SG13G2. It takes 12-bit I/Q samples of a 1.6 MHz
sub-band at 1.6 MS/s, splits them into 64 channels of 25 kHz with a polyphase filter
bank, finds the synchronization sequence of every burst, detects 256 bits
per burst with a reduced-state Viterbi detector and sends one report per
burst over a 32-bit valid/ready port. It runs at 115 MHz (8.695 ns at the
slow corner) with eight kit SRAMs on a die of 2163.84 x 1451.52 um.

![routed layout of run S6](runs/s6_routed_small.png)

Release 1.1 is commit 79ecd9e ([doc/release.rst](doc/release.rst)), and
it is **signed off**. Run S6, one `make signoff` from a clean checkout of
that commit with `signoff/pending` empty, ended in `SIGNOFF PASS` with every
own check passing, and `signoff run signoff/maumee_brx.toml --release` on
the same build ended in `SIGNOFF PASS` too
([runs/s5_s6_signoff.rst](runs/s5_s6_signoff.rst)). Release 1.1 stays
buildable from its commit, as does release 1.0 (commit fd38cfd, run S1).

Main holds the release 1.2 work, a power recovery by register-bank clock
gating and a leaner clock tree, and the repair of three RTL defects
(commit 3123b1b, section Defect repairs). Its layout is run S16: one
`make signoff` from a clean clone of commit 776792c up to detailed routing,
then the routed repair of commit a799e62 on that routed database (copy
S16f), the finish stage and the GDS
([runs/s16_clock_power.rst](runs/s16_clock_power.rst)). `make
signoff-checks SIGNOFF_ARGS=--record` at commit a7c693f on that layout
ended in **`SIGNOFF PASS`** (29 classes passed, `signoff/pending` holding
one own-check row): setup +0.650 ns at slow, hold +0.049 ns at fast, clock
group 12.82 mW against release 1.2's 17 mW, 33.17 mW in all against 47 mW,
port skew 0.397 ns against 0.5 ns, DRC and LVS clean. Every own check
passed but one: the final clock report reads a register arrival spread of `clk` of
0.985 ns at slow against release 1.2's 0.35 ns, because the routed repair
no longer balances the clock (section Status); it stands in
`signoff/pending`. Run S17, `make final` from a clean clone of commit
b48d870, built the same layout (the same final database, DEF and netlist
byte for byte, and an equal GDS). Release 1.2 itself has not been made.
The figures of this README come from runs S6 (release 1.1), S10, S12,
S16, S17 and trial T20, as each table and paragraph says.

## Targets and results

### Release 1.1

Every figure below comes from run S6, one `make signoff` from an empty
build folder at commit 79ecd9e ([runs/s5_s6_signoff.rst](runs/s5_s6_signoff.rst)),
unless the run column says otherwise.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock `clk`, slow corner (1.08 V, 125 C) | 8.695 ns | setup slack +0.606 ns | S6, sign-off |
| Hold, removal, all corners and both modes | >= 0 | hold +0.059 ns (fast); removal +0.101 ns (shift, fast) | S6, sign-off |
| Clock-pin slew, typical | 150 ps | 88 ps, 0 of 7,383 pins over | S6, sign-off |
| Port skew of `clk`, slow | 0.5 ns | 0.209 ns | S6, sign-off |
| Capacitance, slew, fanout | Liberty limits | pass; worst capacitance 289.3 fF of 300 (slow, `fanout31942/X`) | S6, sign-off |
| Static IR drop, fed at the chip's TopMetal2 crossings every 200 um | 3% per rail | VDD 0.205%, VSS 0.150% | S6, sign-off |
| Power, sustained workload, typical | - | 64.7 mW | S6, sign-off |
| DRC (kit deck, 862 rules), LVS, routing, antenna | clean | clean (105 antenna diodes, 10% ratio margin in the flow) | S6, sign-off |
| Die | at most 3,140,860 um2, aspect 1.47 to 1.53 | 2163.84 x 1451.52 um (3,140,857 um2), 1.49 | S6, sign-off |
| Logic cells (buffers and ties aside) | plan 40,000 (corrected after trial synthesis), locked limit 60,000 | 39,888 | S6, sign-off |
| Placed cells, utilization | - | 57,105 cells, 961,126 um2, 59.7% | S6, sign-off |
| Detector cycles for 64 bursts | 16,384 | 16,384 | S6, bench workload |
| Report window | 475,000 ns | 423,229 ns | S6, bench workload |
| Stamping latency | 275,000 ns | 239,991 ns | S6, bench workload |
| Stamping latency spread | 625 ns | 0 ns | S6, bench workload |
| Bench, five runs together (processor time) | 40 s | 36.6 s (39.6 s in S5) | S6, sign-off bench |
| Gate-level simulation, synthesized and final netlists | pass | all five runs pass from three random starts and all ones | S6, sign-off gatesim |
| Line and branch coverage | 90% | 99.8% and 99.4% | S6, sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 16 of 20 | S6, sign-off |
| Hand-off constraints against the flow's, every port | 10 ps | worst 0.001 ns over the six files, no violation | S6, `make views` |
| Timing models against the netlist at chip level, every port | 20 ps | worst 0.012 ns (outputs, fast), pass at slow, typ and fast | S6, `make views` |

### Release 1.2 so far

Figures of copy S16f of run S16 (sign-off at commit a7c693f and its own
checks, [runs/s16_clock_power.rst](runs/s16_clock_power.rst)), of run S12
(one `make signoff` from a clean clone of commit 13e8d69,
[runs/s10_s12_signoff.rst](runs/s10_s12_signoff.rst)) and of S6, against
the targets of release 1.2. S12's last row was measured afterwards on its
final database with `make check-pins` at commit 354fdfe. Trial T20, the
layout of the defect repairs before S16, failed the clock group goal with
25.35 mW ([runs/s15_t19_defect_repairs.rst](runs/s15_t19_defect_repairs.rst)).

| Target | Limit | S16f | S12 | S6 |
| --- | --- | --- | --- | --- |
| Power, workload, typical | at most 47 mW | 33.17 mW | 35.09 mW | 64.69 mW |
| Clock group | at most 17 mW | 12.82 mW | 14.76 mW | 30.48 mW |
| Sequential group | reported | 10.55 mW | 10.53 mW | 24.39 mW |
| Setup slack, slow, `func` | at least +0.2 ns | +0.650 ns | +0.278 ns | +0.606 ns |
| Hold and removal, all corners and modes | >= 0 | +0.049 ns (hold, fast, both modes) | +0.0035 ns (hold, fast) | +0.059 ns |
| Register spread of `clk`, slow, final layout | 0.35 ns | **0.985 ns** | 0.350 ns | 0.586 ns |
| Port skew of `clk` | 0.5 ns | 0.397 ns | 0.161 ns | 0.209 ns |
| Clock-pin slew, typical | 150 ps | 65 ps | 74 ps | 88 ps |
| Slew, capacitance, fanout | Liberty limits | pass | pass | pass |
| DRC, LVS, antenna, routing, IR | clean | clean (IR 0.195%) | clean (IR 0.136/0.124%) | clean |
| Logic cells (buffers and ties aside) | - | 32,365 | 32,128 | 39,888 |
| Placed cells, utilization | - | 49,032, 56.8% | 49,919 | 57,105, 59.7% |
| Clock gates | - | 104 | 104 | 3 |
| Bench, five runs (processor time) | 40 s | **104 s** | **92 s** | 36.6 s |
| Mutants, all and control | 85%, 70% | 28 of 30, 16 of 20 | 28 of 30, 17 of 20 | 26 of 30, 16 of 20 |
| Ports at their release 1.1 places (`make check-pins`) | 97 of 97 | 97 of 97 | **12 of 97** | 97 of 97 |

## Defect repairs

Commit 3123b1b repairs three defects of the RTL, each shown by a test that
fails on the RTL before it (commit 595d150) and passes on it. Each test has
a bad target that undoes its repair in a copy of the RTL and passes only
when the test fails ([doc/verification.rst](doc/verification.rst), section
Start, fill and window benches). `make ci` runs all of them.

| Defect | Repair | Test |
| --- | --- | --- |
| A `bist_start` held high through `rst_n`, or rising at the first or second edge after it, started a memory test | `bist_start` is sampled without reset, and the rise flag is held clear by the synchronized reset (Interface, Memory test) | `make bist-bench`, also a sign-off bench: no test for the held case and edges 1 and 2, samples from edge 1,026, `bist_done` 10,248 cycles after edge 3 |
| An idle detector starved for one cycle after a first word of one sample, so 64 bursts counted 16,385 detector cycles | a read request may rise in the cycle of the grant, and a burst that starts an idle detector steps once two words are buffered (Detector, Slot-buffer reads) | `make prefetch-bench` (16,384 for 64 bursts at entry 16w + 15), `make fetch-start` (the fetch unit with grant waits of 0 to 16 cycles) |
| A sync ending at bit 64 was stamped and sampled a quarter bit early | the window ends at d = 5,354 in the RTL and the model (Correlator, Markers and window) | `model/tests/test_window_end.py`, `make window-bench` |

The stale-chain bench's expected figures were found again for the new fill
(`detect_cycles` 598,405). The comments of both shift constraints now say
that `scan_en` opens the clock gates and `test_mode` hands the resets to
their ports. Control mutant 110, which survived the new draw, is caught by
the ring unit bench (`make ring-unit-bad`), but sign-off counts top-level
benches only, so it stays a survivor there.

## Status

Signed off: release 1.1, commit 79ecd9e, run S6 and the release run on
its build (above). Every own check passed in S6, each with its
damaged-input counterpart rejected, `make views` included. S4 (commit
2de30bc) had failed one capacitance pin. The routed repair stage now
upsizes a driver left over its limit (commit 1df1c0c), which S5 (commit
bf204ba) and S6 confirmed in full runs
([runs/t4_capacitance.rst](runs/t4_capacitance.rst),
[runs/s5_s6_signoff.rst](runs/s5_s6_signoff.rst)). The RTL was frozen at
the content of commit 29f1c7b. Since then an RTL change needs a reason from
a report, a review finding or a failing test, named in its commit. Such
changes so far are the register-bank gating of release 1.2 (commit bd83cce,
for the plan change and design-review findings DR11 to DR14), the split
report counter (commit 1f3b789, for S9's setup report) and the three
defect repairs of commit 3123b1b, each with the test that failed before it
(below).

Release 1.2, done on main and shown in runs S8, S9, S10 and S12 (the same
in all unless stated):

- Power baseline of release 1.1 (run B1,
  [runs/b1_power_baseline.rst](runs/b1_power_baseline.rst)): 30.48 of
  64.69 mW in the clock group, 1,478 `sg13g2_buf_16` and 536 dummy loads in
  the `clk` tree.
- Register-bank gating: 100 new gates behind `brx_clock_gate` with
  `scan_en` as test enable, 4,225 flops behind them, listed in
  [doc/plan.rst](doc/plan.rst) with the banks that stay ungated and why.
  `make gate-banks` checks every gate and its flop count on the synthesized
  netlist. The locked testbench passes all five runs, and equivalence,
  crossings, structure, gate-level simulation, coverage, the scan shift
  simulation through all eight chains and the reset simulation pass in S8
  and S9, and S10 passes the same with the gate of the report counter
  (commit 1f3b789, 101 gates and 4,241 flops behind them). Mutants: 28 of
  30 and 17 of 20 in S8, S9 and S10, every survivor proved equivalent by
  `make mutant-proof`.
- Placement of the descriptor queue as an array of entry tiles, each with
  its gate, before global placement, and every other gate at the centroid
  of its registers. A tree of small buffers without dummy loads, post-tree
  patches sized to their load, a slew pass and a balance step after the
  tree ([doc/floorplan.rst](doc/floorplan.rst), section Clock tree; the
  trials are in [runs/c1_clock_tree_trials.rst](runs/c1_clock_tree_trials.rst)).
- `make clock-tree-report` (buffers by size, stages, insertion delay, every
  gate's stages, subtree delay and lateness, and the clock cells' power),
  which fails if its walk of the tree misses a register clock pin that the
  timer clocks (`clock-tree-report-bad` shows it rejecting a gate clocked
  through a cell that the walk does not pass), and the spread limit of 0.35 ns in the final clock report, which
  `clock-report-final-bad` shows rejecting a damaged layout.
- Power goals in the sign-off configuration, met in S8, S9, S10 and S12.
- Clock balance on the routed, extracted database
  (`flow/scripts/clock_balance_routed.tcl`, in the routed repair stage, up
  to four rounds since commit 3e05958; [doc/floorplan.rst](doc/floorplan.rst),
  section Repair on the routed design): it took the spread from 1.2 ns to
  0.41 ns in S9, from 1.46 ns to 0.356 ns in S10 and to 0.350 ns in S12.
  It adds no stage since commit 1db7a23 (section Release 1.2, open).
  The trials are in
  [runs/k1_routed_clock_balance.rst](runs/k1_routed_clock_balance.rst)
  (on S8's database) and
  [runs/k7_k8_routed_balance_rounds.rst](runs/k7_k8_routed_balance_rounds.rst)
  (on S9's).
- The report counter is a pending flop and a gated total (commit 1f3b789,
  for S9's setup report): `rpt_ready` reaches one flop through one AND, and
  the formatter left the list of setup paths under +0.2 ns in S10.
- After the tree, an `sg13g2_buf_8` behind each clock gate with slow output
  edges (17 in S10) and repeaters on balance taps longer than 400 um
  (103 in S10; commit 08ff294).
- In the routed repair since commit 13e8d69: cells on clock gate enables
  short of setup are upsized, a load pin still over its slew limit gets a
  buffer beside it, and a balance stage that overruns its branch's room is
  taken out again; the window is 0.22 ns. In S12 this cleared S10's slew
  pin and took setup at slow to +0.278 ns.
- A delay cell ahead of each reset synchronizer's reset pins: shift-mode
  removal at fast went from -0.077 ns (S8) to +0.336 ns (S9).
- Design review DR11 to DR14 in [doc/design_review.rst](doc/design_review.rst).
- Control mutant 105 is caught by the stale-chain testbench.
- The antenna loop after detailed routing stops when `check_antennas` finds
  no violation (S8 routed once there, with 13 diodes); the loop of the
  routed repair stage does the same since commit d87b87a.
- Pins at release 1.1's places (commit 354fdfe): `flow/pins.tcl`, written
  again from commit 79ecd9e by `make release-pins`, placed before global
  placement, and `make check-pins` on the final layout (and in CI on the
  placed design), which fails S8 to S12 and passes S6, with
  `check-pins-bad` rejecting a pin moved by one track.
- The routed repair's later rounds only take clock stages out (commit
  582b97f, after S15's balance diverged; every round since commit
  1db7a23), and a capacitance step follows the last round (commit
  4739c94). The repair's lookup of a driver
  or load by the timer's name now finds names with a bus index, which it
  had never found before.
- The tree report's walk passes the routed balance's delay cells and fails
  if it misses a register that the timer clocks (commit ead41ac). The
  final tree reports of S9 to S12 had left out the 41 gates and 2,208
  registers behind such cells; their spread and power figures came from
  other reports and stand.
- The clock group back under its goal (run S16,
  [runs/s16_clock_power.rst](runs/s16_clock_power.rst)): the tree builder's
  root buffer, which it also uses at the root of every gated subtree and
  for its delay buffers, is an `sg13g2_buf_8` (commit 776792c; on S15's
  placement the tree stage fell from an estimated 21.4 to 14.6 mW), clock
  buffers left without a load by the balance are taken out once after it
  (145 buffers, to 13.1 mW), and the routed repair adds no clock balance
  stage (commit 1db7a23). Sign-off read 12.82 mW on S16f against 25.35 mW
  on T20.
- A port register clocked more than 0.35 ns after the register mean on the
  routed layout gets a repeater on the first clock net of its path over
  400 um (commits 1db7a23 and a60ed5c): `u_mbist.bist_fail[5]` and `[6]`
  went from 0.49 and 0.53 ns after the mean to within 0.27 ns of it.

Release 1.2, open:

- The register spread of `clk`: 0.985 ns at slow in S16f's final clock
  report against 0.35 ns (`signoff/pending`). With the tree of commit
  776792c every routed clock balance tried on S16's routed database
  (copies S16a to S16c) left the spread between 0.96 and 1.15 ns after its
  first round, against 1.04 ns before it, with setup and hold worse: stages
  that cannot be placed beside their pins stand in crowded bins (trials T22
  and T23), and a stage at the end of a long tap wire read 0.91 ns for
  0.1 ns once the wire was routed again. The earlier flow, whose balance
  added 1,511 stages, reached 0.432 ns on T20 at 25.35 mW. A balance that
  closes the spread within the power goal is not in hand; sign-off passed
  with this spread (setup +0.650 ns, port skew 0.397 ns).
- A second round of the routed repair stopped in `repair_design` with
  RSZ-0074 on S16f (a net whose global route reached one of its two pins);
  the flow runs one round since commit a799e62.
- The release run of 1.2, and the tables of
  [doc/integration.rst](doc/integration.rst) measured again, which keep
  release 1.1's figures and list S9's main figures. `make views` passed on
  S16f (models against the flat netlist within 0.008 ns). `runs/signoff.csv` holds S16f's
  figures (sign-off's `--record` at commit a7c693f).
- Hold at fast is +0.049 ns in S16f (+0.0035 ns in S12), inside the limit
  with little room.
- The bench takes 104 s of processor time in S16f and 92 s in S12 against
  40 s, because every gate is a derived clock in simulation. Sign-off
  passes the bench with a note.

Closed, release 1.1:

- Specification, reference model, RTL at size and the self-checking
  testbench, with the four workload figures inside their limits.
- Bench, gate-level simulation on the synthesized and final netlists,
  coverage and mutants.
- Timing at every corner and mode, clock tree (slew, skew), slew and
  fanout limits, routing, antenna (with a 10% ratio margin in the flow), DRC
  with the kit's deck, LVS, IR drop fed at the chip's TopMetal2 crossings,
  power, equivalence, crossings, structure and the outline goals, all in S6,
  capacitance included.
- Own checks: floorplan, TopMetal2 empty, scan shift through all eight
  chains, four-state reset simulation, survivor proofs, final clock report,
  the hand-off views, the comparison of the hand-off constraints with the
  flow's (10 ps), and the chip-level timing of the models against the
  netlist (20 ps), each also shown to reject a damaged input.
- Hand-off views from `make views` and the integration notes.
- Control mutant 105 (`in_burst` held high after a burst). It counts in
  `detect_cycles` a descriptor that waits while an empty detector fills
  for its next burst. Since commit c13b556 a second top-level testbench
  (`tests/stale/`, the `stale` case) builds that case from a chain of
  stale descriptors after a report stall, and sign-off runs it for coverage
  and mutants. `signoff run signoff/maumee_brx.toml --only
  lock,design,bench,coverage,mutants` at c13b556 caught 26 of 30 and 17 of
  20 control mutants, every check passing. The other survivors of both
  draws are proved equivalent by `make mutant-proof`.
- The plan's size estimate, corrected after trial synthesis to 40,000
  logic cells ([doc/plan.rst](doc/plan.rst), section Size and NSTATES).

Open, from release 1.1:

- The first 40 bits of a report (ramp-up and sync) are sampled at the
  channel's previous timing phase and frequency offset, as the plan states,
  and can differ from the transmitted bits. The model test that compares
  all 256 bits stays in as a listed miss (`xfail`). Payload bits 40 to 255
  match in every case.
- The 24-bit synchronization sequence was typed from the standard's text.
  It has not been compared with a copy of the standard here.
- The stale-chain testbench, which catches control mutant 105, expects
  `detect_cycles` to the cycle after a report stall released on one chosen
  cycle. Any change to the timing of the detector or the descriptor queue
  moves that cycle and the expected figures, which must then be found
  again ([doc/verification.rst](doc/verification.rst), section Stale-chain
  bench).
- Release 1.1's bench met the 40 s only with little room: 36.6 s in S6,
  39.6 s in S5, but 41.6 s in the release run (with measurement sessions
  beside it).
- The kit's fast SRAM views are characterized at -55 C and the fast
  standard cells at -40 C. The GDS has no density fill.

## Documents

| Document | Content |
| --- | --- |
| [doc/plan.rst](doc/plan.rst) | the specification: data flow, number formats, timing and the unit sections |
| [doc/interface.rst](doc/interface.rst) | ports, report format, register ring, resets, memory test |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, macro placement, supply grid, scan, clock tree and repair |
| [doc/integration.rst](doc/integration.rst) | hand-off views, pins, supplies, clocks, budgets, keep-outs, open items |
| [doc/verification.rst](doc/verification.rst) | testbench, cases, runs, figures, mutants and own checks |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan and their fixes |
| [doc/release.rst](doc/release.rst) | releases 1.1 and 1.0, and the state of release 1.2 |
| [runs/index.rst](runs/index.rst) | every run that decided something, with its record |

The bit-exact reference model is `model/brx`, and `model/gen_cases.py`
writes the test cases in `tests/cases`.

## Tools

The build needs the machine's installed tools: `signoff` (the project's
sign-off), OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD,
Yosys (with its built-in slang front end), SBY with Yices, Verilator,
Icarus Verilog, KLayout and Python 3
with the packages in `model/requirements.txt`. The IHP SG13G2 kit is read
from `$PDK_ROOT`.

## Build and test

    make ci

is the test command. It runs the model's tests, checks the committed cases
against the model, runs `signoff` on the function checks (lock, design,
bench, coverage, mutants), takes the flow through placement with its
checks, runs `signoff --early` on the placed database and shows that the
floorplan check rejects a damaged layout, and runs the own benches
(`make own-benches`) with their bad targets.

    make signoff

rebuilds everything from an empty `build/` to GDS, including the routed
repair stage, then runs the whole sign-off (`signoff run
signoff/maumee_brx.toml`), every own check and `make views`, and fails if
any of them fails. It took 1.9 hours on 8 threads in S6 (flow 58 minutes, sign-off 40, own
checks and views 13), with the last checks of S5 beside its flow, and 1.7
hours in S5 alone. S8 took 2.0 hours, S9 with three rounds of the routed
clock balance 2.3 hours. It runs outside CI. `make views` writes the hand-off views into `build/views`, and
`signoff run signoff/maumee_brx.toml --release` judges a finished build
against the release bars. `make signoff-checks` runs the sign-off and the
own checks alone on a layout already built. `make bench` runs the five
testbench runs alone, `make stale-bench` the stale-chain testbench, and
`make own-benches` the memory-test start, detector fill, window end and
ring benches with their bad targets, which `make ci` also runs.
