# maumee-brx

maumee-brx is the baseband receiver of a VDL Mode 4 ground station: a flat
hard macro on IHP SG13G2 that takes 12-bit I/Q samples of a 1.6 MHz sub-band
at 1.6 MS/s, splits them into 64 channels of 25 kHz with a polyphase filter
bank, finds the synchronization sequence of every burst, detects 256 bits
per burst with a reduced-state Viterbi detector and sends one report per
burst over a 32-bit valid/ready port. It runs at 115 MHz with eight kit
SRAMs and about 40,000 logic cells.

![routed layout](runs/f1_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports and ring
registers in [doc/interface.rst](doc/interface.rst), the unit sections in
[doc/spec/](doc/spec), the floorplan in [doc/floorplan.rst](doc/floorplan.rst),
the review table in [doc/design_review.rst](doc/design_review.rst) and the
test plan in [doc/verification.rst](doc/verification.rst). The bit-exact
reference model is `model/brx`, and `model/gen_cases.py` writes the test
cases in `tests/cases`.
The hand-off views and the chip integration notes are in [doc/integration.rst](doc/integration.rst).

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Detector cycles for 64 bursts | 16,384 | 16,384 | bench workload, commit 996a110 |
| Report window | 475,000 ns | 423,229 ns | bench workload, commit 996a110 |
| Stamping latency | 275,000 ns | 239,991 ns | bench workload, commit 996a110 |
| Stamping latency spread | 625 ns | 0 ns | bench workload, commit 996a110 |
| clk at slow corner, placed | 8.695 ns, WNS >= -0.43 ns | WNS 0.00 ns (own report +0.47 ns) | P3, commit 29f1c7b, placement |
| Setup, all corners and modes, signed-off parasitics | >= 0 | +0.148 ns (slow, func) | F1, commit 0b2440a, sign-off |
| Hold, all corners and modes | >= 0 | -0.063 ns (slow), 2 to 3 endpoints | F1, commit 0b2440a, sign-off |
| Setup and hold after the ECO | >= 0 | +0.141 ns and +0.004 ns | E1 round 2, commit 6b95f96, sign-off |
| Static IR drop | 3% | 0.18% (fed at every TopMetal1 pin) | F1, commit 0b2440a, sign-off |
| Power, workload | - | 66.9 mW | F1, commit 0b2440a, sign-off |
| Routing, antenna, LVS | clean | clean | F1, commit 0b2440a, sign-off |
| DRC (kit deck) | clean | 260 NW.b1 markers on the slot-macro gap | F1, commit 0b2440a, sign-off |
| Logic cells (ABC buffers removed) | plan 30,000, ceiling 60,000 | 39,894 flat, NSTATES = 4 | P3 synthesis, commit 29f1c7b |
| Starting utilization | 53% | 53% of the synthesized area | P3 floorplan, commit 29f1c7b |
| Outline | 1.5:1, west to east | 2163.84 x 1451.52 um die | P3 floorplan, commit 29f1c7b |
| Line and branch coverage | 90% | 99.8% and 99.4% | sign-off coverage, commit 9db2754 |
| Mutants caught | 26 of 30, 14 of 20 control | 25 of 30, 15 of 20 | sign-off mutants, commit 9db2754 |

## Status

The design is not signed off. The figures above come from the commits
named in the table; the routed layout is F1 (commit 0b2440a).

Closed: the specification, reference model, full RTL at size and the
self-checking testbench; the bench passes on the RTL and on the synthesized
and final netlists from random and all-ones starts, with the four workload figures
inside their limits; coverage; placement within 5% of the period; a clean
rebuild to GDS with setup met at every corner and mode; routing, antenna,
grid, macros, power, IR drop, LVS, structure, equivalence, RTL against the
final netlist, crossings and
the own checks (floorplan and scan targets, TopMetal2 empty, scan shift
through all eight chains, four-state reset simulation); CI through
placement with `signoff --early`.

Open, each in `signoff/pending` or below:

- F1 missed hold by up to 63 ps on the survivor memory's read address, had
  a few capacitance and slew misses and 18 clock pins over the 150 ps
  clock-slew limit. The scripted ECO (`make eco`, run E1) clears all of
  them but one capacitance pin (`place28697/X`, 327.7 fF against 300); DRC,
  LVS, equivalence and gate-level simulation were not run on the ECO
  layout.
- The kit's DRC deck found 260 NW.b1 markers on the 1 um gap between
  `u_slot1` and `u_slot2` in F1. The floorplan now leaves 2 um; that layout
  has not been rebuilt yet.
- Mutants: 25 of 30 in the full draw. Four survivors are proved equivalent
  at their units' outputs (`make mutant-proof`), and the fifth returns
  younger ring status, which the interface allows (doc/verification.rst).
- The IR-drop figure feeds the grid at every TopMetal1 pin; the plan's chip
  straps every 200 um are not modelled as sources yet, so it is optimistic.
- The first 40 bits of a report (ramp-up and sync) are sampled at the
  channel's previous timing phase and frequency offset, as the architecture
  states, and can differ from the transmitted bits. The model test that
  compares all 256 bits is kept as a listed miss (`xfail`); the payload
  bits 40 to 255 match in every case.
- The 24-bit synchronization sequence was typed from the standard's text as
  known to the project; it has not been compared with a copy of the
  standard here.
- With BT = 0.28 and the 4-bit sample scale, the expected-increment table
  depends only on three bits, so the survivor bit and the fourth state bit
  carry no information; NSTATES = 4 is exact and was chosen as nearest the
  30,000-cell plan (41,651 / 41,951 / 42,650 cells at 4 / 8 / 16 states,
  hierarchical synthesis). Synthesis merges the paired states.
- Logic cells are about 33% over the 30,000 plan, mostly the correlator
  (19,084), whose 64-entry descriptor queue is held in flops.
- The bench's four sign-off runs take about 30 s of simulation, within the
  40 s aim.

## Outline

The outline comes from the synthesized area of the RTL at commit 29f1c7b
(unchanged since): 749,531 um2 of standard cells and 868,589 um2 of macros
fill 53% of a core of 2143.68 x 1428.84 um. With the margins the die is
2163.84 x 1451.52 um (3,140,898 um2), 1.49:1, long west to east. The RTL is
ready to freeze at that commit, and the outline is to join the locked limits
then.

## Tools

The build needs the machine's installed tools: `signoff` (the project's
sign-off), OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD,
Yosys (with its built-in slang front end), Verilator, Icarus Verilog,
KLayout, and Python 3 with the packages in `model/requirements.txt`. The
IHP SG13G2 kit is read from `$PDK_ROOT`.

## Test

    make ci

runs the model's tests, checks the committed cases against the model, runs
`signoff` on the function checks (lock, design, bench, coverage, mutants),
takes the flow through placement with its checks, runs `signoff --early` on
the placed database and shows that the floorplan check rejects a damaged
layout. `make signoff` rebuilds everything to GDS and runs the whole sign-off
and the own checks; it takes hours and runs outside CI.
