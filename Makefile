FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export TMPDIR ?= /tmp

BUILD ?= build/flow
RESULTS = $(BUILD)/results/ihp-sg13g2/maumee_brx/base
REPORTS = $(BUILD)/reports/ihp-sg13g2/maumee_brx/base
FLOORPLAN_OUT = $(BUILD)/floorplan
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) NUM_CORES=$(NUM_CORES) \
  FLOORPLAN_DIR=$(CURDIR)/$(FLOORPLAN_OUT)

PLACED ?= $(RESULTS)/3_place.odb

.PHONY: ci test model-test cases-check bench signoff-function synth outline floorplan place cts route final \
  signoff picture cells check-floorplan check-floorplan-bad check-top-metal check-top-metal-bad ci-place early clean-flow \
  check-pins check-pins-bad release-pins

# CONTINUOUS INTEGRATION
ci: model-test cases-check signoff-function ci-place early check-floorplan-bad own-benches

.PHONY: own-benches
own-benches:
	for target in $(OWN_BENCHES); do $(MAKE) --no-print-directory $$target || exit 1; done

test: ci

model-test:
	python3 -m pytest -q model/tests

cases-check:
	python3 model/gen_cases.py --check

bench:
	bash scripts/run_bench.sh

signoff-function:
	signoff run signoff/maumee_brx.toml --only lock,design,bench,coverage,mutants --out build/signoff-function

# FLOW STAGES
synth:
	$(ORFS) synth

outline: synth
	python3 flow/floorplan.py --stat $(REPORTS)/synth_stat.txt --out $(FLOORPLAN_OUT)

floorplan: outline
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	REPORT_ODB=$(PLACED) REPORT_SDC=$(RESULTS)/3_place.sdc LAYER_RC=flow/scripts/layer_rc.tcl \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -exit -no_splash flow/scripts/report_macro_pins.tcl > $(REPORTS)/macro_pins.log
	grep '^MACRO PINS' $(REPORTS)/macro_pins.log

cts: place
	$(ORFS) cts
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT=$(REPORTS)/clocks_cts.txt
	$(MAKE) --no-print-directory clock-tree-report

route: cts
	$(ORFS) route
	$(MAKE) --no-print-directory repair-routed

final: route
	$(ORFS) finish

# FULL SIGN-OFF
# Rebuilds from synthesis to GDS, then runs the sign-off tool, every own
# check and the hand-off views even when an earlier one fails, and fails if
# any of them did. SIGNOFF_ARGS=--record renews runs/signoff.csv.
OWN_CHECKS = check-floorplan check-pins check-pins-bad check-top-metal check-top-metal-bad scan-sim scan-sim-bad reset-sim reset-sim-bad \
  mutant-proof mutant-proof-bad clock-report-final clock-report-final-bad clock-tree-report-final clock-tree-report-bad \
  views views-bad
SIGNOFF_ARGS ?=

signoff:
	rm -rf $(BUILD) build/views build/signoff-full
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory signoff-checks

# The sign-off tool and the own checks alone, on the layout already built.
.PHONY: signoff-checks
signoff-checks:
	rm -rf build/views build/signoff-full
	status=0; \
	signoff run signoff/maumee_brx.toml $(SIGNOFF_ARGS) --out build/signoff-full || status=1; \
	for target in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status

# CHECKS OF THE PLACED DESIGN
ci-place: outline
	$(ORFS) $(CURDIR)/$(PLACED)
	CI_ODB=$(PLACED) CI_SDC=flow/constraints/maumee_brx.sdc \
	  openroad -exit -no_splash -threads $(NUM_CORES) -log $(BUILD)/ci_checks.log flow/scripts/ci_checks.tcl
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-pins PINS_ODB=$(PLACED)

check-floorplan:
	openroad -python -exit -no_splash scripts/check_floorplan.py \
	  --odb $(PLACED) --record $(FLOORPLAN_OUT)/floorplan.json --config flow/config.mk

# The same check after turning u_slot0, moving a cell into its halo and
# moving rpt_valid to the west edge in memory. It passes only if the check
# rejects that design.
check-floorplan-bad:
	openroad -python -exit -no_splash scripts/check_floorplan.py \
	  --odb $(PLACED) --record $(FLOORPLAN_OUT)/floorplan.json --config flow/config.mk \
	  --damage --expect-fail

early:
	signoff run signoff/maumee_brx.toml --early $(PLACED) --out build/signoff-early

# CHECKS OF THE FINAL LAYOUT
FINAL_ODB = $(RESULTS)/6_final.odb
FINAL_GDS = $(RESULTS)/6_final.gds

# Every port at its place in release 1.1 (flow/pins.tcl), on the final
# layout unless PINS_ODB names another database. The bad target moves one pin
# in memory and passes only if the check rejects it.
PINS_ODB ?= $(FINAL_ODB)
check-pins:
	openroad -python -exit -no_splash scripts/check_pins.py --odb $(PINS_ODB) --pins flow/pins.tcl

check-pins-bad:
	openroad -python -exit -no_splash scripts/check_pins.py --odb $(PINS_ODB) --pins flow/pins.tcl \
	  --damage --expect-fail

# RELEASED PINS
# Writes flow/pins.tcl again: the pin placer's choice in the flow of commit
# 79ecd9e (release 1.1), taken from its io placement step at 8 threads.
RELEASE_PINS_COMMIT = 79ecd9e
RELEASE_PINS_TREE = build/release-pins
release-pins:
	rm -rf $(RELEASE_PINS_TREE)
	mkdir -p $(RELEASE_PINS_TREE)
	git archive $(RELEASE_PINS_COMMIT) | tar -x -C $(RELEASE_PINS_TREE)
	$(MAKE) -C $(RELEASE_PINS_TREE) --no-print-directory floorplan NUM_CORES=8
	$(MAKE) -C $(RELEASE_PINS_TREE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/$(RELEASE_PINS_TREE)/flow/config.mk WORK_HOME=$(CURDIR)/$(RELEASE_PINS_TREE)/build/flow \
	  NUM_CORES=8 FLOORPLAN_DIR=$(CURDIR)/$(RELEASE_PINS_TREE)/build/flow/floorplan \
	  $(CURDIR)/$(RELEASE_PINS_TREE)/build/flow/results/ihp-sg13g2/maumee_brx/base/3_2_place_iop.odb
	{ echo "# Generated by make release-pins from the pin placement of commit $(RELEASE_PINS_COMMIT) (release 1.1)"; \
	  sed -E 's/-pin_name ([^ ]+)/-pin_name {\1}/' \
	    $(RELEASE_PINS_TREE)/build/flow/results/ihp-sg13g2/maumee_brx/base/3_2_place_iop.tcl; } > flow/pins.tcl
	git diff --stat flow/pins.tcl

check-top-metal:
	openroad -python -exit -no_splash scripts/check_top_metal.py --odb $(FINAL_ODB) --gds $(FINAL_GDS)

# The same check with a TopMetal2 strap added to both layouts in memory. It
# passes only if the check rejects them.
check-top-metal-bad:
	openroad -python -exit -no_splash scripts/check_top_metal.py --odb $(FINAL_ODB) --gds $(FINAL_GDS) \
	  --damage --expect-fail

# LAYOUT PICTURES
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/scripts/picture.tcl

picture:
	PICTURE_ODB=$(PLACED) PICTURE_PNG=build/layout_placed.png $(PICTURE)
	PICTURE_ODB=$(FINAL_ODB) PICTURE_PNG=build/layout_routed.png $(PICTURE)

# CELL COUNTS PER UNIT
NSTATES ?= 8
cells:
	rm -rf $(BUILD)/results/ihp-sg13g2/maumee_brx/cells $(BUILD)/objects/ihp-sg13g2/maumee_brx/cells
	$(ORFS) FLOW_VARIANT=cells SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
	  VERILOG_TOP_PARAMS="NSTATES $(NSTATES)" synth
	python3 flow/cell_count.py $(BUILD)/reports/ihp-sg13g2/maumee_brx/cells/synth_stat.txt

clean-flow:
	rm -rf $(BUILD)

# CLOCK REPORT
# Arrival, spread and clock-pin slew of registers and SRAMs at each corner,
# estimated on the tree's database or extracted on the final one.
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
CLOCK_SPEF ?=
CLOCK_REPORT ?= $(REPORTS)/clocks.txt

.PHONY: clock-report clock-report-final repair-routed
# The final report fails if the register arrival spread of clk at slow
# exceeds CLOCK_SPREAD_LIMIT ns.
CLOCK_SPREAD_LIMIT = 0.35

clock-report-final:
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(RESULTS)/6_final.spef \
	  CLOCK_REPORT=$(REPORTS)/clocks_final.txt SPREAD_LIMIT=$(CLOCK_SPREAD_LIMIT)

# The same report at slow with three delay cells ahead of one register's
# clock pin in memory. It passes only if the spread limit rejects it.
clock-report-final-bad:
	REPORT_CORNER=slow REPORT_ODB=$(FINAL_ODB) REPORT_SPEF=$(RESULTS)/6_final.spef REPORT_DAMAGE=1 \
	  REPORT_SPREAD_LIMIT=$(CLOCK_SPREAD_LIMIT) REPORT_SDC=flow/constraints/maumee_brx.sdc \
	  LAYER_RC=flow/scripts/layer_rc.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/report_clocks.tcl > $(REPORTS)/clocks_final_bad.log; \
	status=$$?; grep '^CLOCKS slow clk registers' $(REPORTS)/clocks_final_bad.log; \
	if [ $$status -ne 0 ] && grep -q '^CLOCKS slow clk registers spread .* over the limit .*: FAIL$$' $(REPORTS)/clocks_final_bad.log; then \
	  echo "clock-report-final-bad: the delayed register was rejected by the spread limit"; \
	else \
	  echo "clock-report-final-bad: the damage was not rejected (exit $$status)"; exit 1; \
	fi

SPREAD_LIMIT ?=
clock-report:
	rm -f $(CLOCK_REPORT)
	status=0; \
	for corner in slow typ fast; do \
	  REPORT_CORNER=$$corner REPORT_ODB=$(CLOCK_ODB) REPORT_SPEF=$(CLOCK_SPEF) \
	  REPORT_SPREAD_LIMIT=$$([ $$corner = slow ] && echo $(SPREAD_LIMIT)) \
	  REPORT_SDC=flow/constraints/maumee_brx.sdc LAYER_RC=flow/scripts/layer_rc.tcl \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/report_clocks.tcl > $(CLOCK_REPORT).$$corner.log \
	  || status=1; grep '^CLOCKS' $(CLOCK_REPORT).$$corner.log >> $(CLOCK_REPORT) || status=1; \
	done; \
	cat $(CLOCK_REPORT); \
	exit $$status

# CLOCK TREE REPORT
# Buffers by size, stages, insertion delay and each clock gate's lateness at
# every corner, with sign-off's instance power when TREE_POWER names it.
TREE_ODB ?= $(RESULTS)/4_cts.odb
TREE_SPEF ?=
TREE_REPORT ?= $(REPORTS)/clock_tree_cts.txt
TREE_POWER ?=

.PHONY: clock-tree-report clock-tree-report-final clock-tree-report-bad clock-report-final-bad
clock-tree-report:
	rm -f $(TREE_REPORT)
	for corner in slow typ fast; do \
	  REPORT_CORNER=$$corner REPORT_ODB=$(TREE_ODB) REPORT_SPEF=$(TREE_SPEF) \
	  REPORT_POWER=$$([ $$corner = typ ] && echo $(TREE_POWER)) \
	  REPORT_SDC=flow/constraints/maumee_brx.sdc LAYER_RC=flow/scripts/layer_rc.tcl \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/report_clock_tree.tcl > $(TREE_REPORT).$$corner.log \
	  || exit 1; grep '^TREE' $(TREE_REPORT).$$corner.log >> $(TREE_REPORT) || exit 1; \
	done
	cat $(TREE_REPORT)

clock-tree-report-final:
	$(MAKE) --no-print-directory clock-tree-report TREE_ODB=$(FINAL_ODB) TREE_SPEF=$(RESULTS)/6_final.spef \
	  TREE_REPORT=$(REPORTS)/clock_tree_final.txt TREE_POWER=$(wildcard build/signoff-full/power/instances.tsv)

# The tree report on the final layout with one clock gate behind a cell that
# its walk does not pass. It passes only if the report fails on the register
# clock pins that the walk missed.
clock-tree-report-bad:
	REPORT_DAMAGE=1 REPORT_CORNER=slow REPORT_ODB=$(FINAL_ODB) REPORT_SPEF=$(RESULTS)/6_final.spef \
	  REPORT_SDC=flow/constraints/maumee_brx.sdc LAYER_RC=flow/scripts/layer_rc.tcl \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/report_clock_tree.tcl > $(REPORTS)/clock_tree_bad.log 2>&1; \
	status=$$?; \
	grep '^TREE damaged\|walk reached\|FAIL' $(REPORTS)/clock_tree_bad.log; \
	if [ $$status -ne 0 ] && grep -q '^TREE slow FAIL: the walk missed register clock pins' $(REPORTS)/clock_tree_bad.log; then \
	  echo "clock-tree-report-bad: the damaged clock path was rejected"; \
	else \
	  echo "clock-tree-report-bad: the damage was not rejected (exit $$status)"; exit 1; \
	fi

# REPAIR ON THE ROUTED DATABASE
# Extracts the routed design and, only where setup, hold, slew, capacitance
# or fanout fail or the register arrival spread of clk is wider than
# BRX_CLOCK_ECO_WINDOW, balances the clock (clock_balance_routed.tcl),
# repairs those paths and nets, reroutes them and writes 5_route.odb again.
# The repair finds its targets from the timer. Up to BRX_REPAIR_ROUNDS
# rounds run, each judged on a fresh extraction, and a last extraction
# reports the result. A port register clocked over BRX_PORT_CLOCK_LATE ns
# after the register mean gets a repeater on a long single-load clock net
# of its path.
# After the first BRX_CLOCK_ECO_ADD_ROUNDS rounds the clock balance only
# takes stages out, and in
# every round a chain of balance stages that legalization moves so far that
# its clock path grows by over twice BRX_CLOCK_ECO_MOVE um is taken out
# again. If the
# last extraction still finds slew or capacitance over a limit, a
# capacitance step upsizes the drivers over their limit, with no other
# repair, and one more extraction follows.
# Each round writes the clock arrivals that it predicts (clock_eco_N.txt).
ANTENNA_MARGIN := $(shell sed -n 's/^export BRX_ANTENNA_MARGIN = //p' flow/config.mk)
CLOCK_ECO_WINDOW := $(shell sed -n 's/^export BRX_CLOCK_ECO_WINDOW = //p' flow/config.mk)
CLOCK_ECO_SLEW := $(shell sed -n 's/^export BRX_CLOCK_ECO_SLEW = //p' flow/config.mk)
CLOCK_ECO_SETUP := $(shell sed -n 's/^export BRX_CLOCK_ECO_SETUP = //p' flow/config.mk)
CLOCK_ECO_LOCAL := $(shell sed -n 's/^export BRX_CLOCK_ECO_LOCAL = //p' flow/config.mk)
CLOCK_ECO_MOVE := $(shell sed -n 's/^export BRX_CLOCK_ECO_MOVE = //p' flow/config.mk)
CLOCK_ECO_REACH := $(shell sed -n 's/^export BRX_CLOCK_ECO_REACH = //p' flow/config.mk)
CLOCK_ECO_ADD_ROUNDS := $(shell sed -n 's/^export BRX_CLOCK_ECO_ADD_ROUNDS = //p' flow/config.mk)
REPAIR_ROUNDS := $(shell sed -n 's/^export BRX_REPAIR_ROUNDS = //p' flow/config.mk)
PORT_CLOCK_LATE := $(shell sed -n 's/^export BRX_PORT_CLOCK_LATE = //p' flow/config.mk)
CLOCK_TAP_SEGMENT := $(shell sed -n 's/^export BRX_CLOCK_TAP_SEGMENT = //p' flow/config.mk)
REPAIR_RUN = RESULTS_DIR=$(CURDIR)/$(RESULTS) REPORTS_DIR=$(CURDIR)/$(REPORTS) \
  BRX_ANTENNA_MARGIN=$(ANTENNA_MARGIN) BRX_CLOCK_ECO_WINDOW=$(CLOCK_ECO_WINDOW) BRX_CLOCK_ECO_SLEW=$(CLOCK_ECO_SLEW) \
  BRX_CLOCK_ECO_SETUP=$(CLOCK_ECO_SETUP) BRX_CLOCK_ECO_LOCAL=$(CLOCK_ECO_LOCAL) BRX_CLOCK_ECO_MOVE=$(CLOCK_ECO_MOVE) \
  BRX_CLOCK_ECO_REACH=$(CLOCK_ECO_REACH) BRX_PORT_CLOCK_LATE=$(PORT_CLOCK_LATE) BRX_CLOCK_TAP_SEGMENT=$(CLOCK_TAP_SEGMENT) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
  FLOW_DIR=$(CURDIR)/flow BRX_SDC=$(CURDIR)/flow/constraints/maumee_brx.sdc \
  FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" \
  openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/repair_routed.tcl

repair-routed:
	for round in $$(seq 1 $$(($(REPAIR_ROUNDS) + 1))); do \
	  REPAIR_STEP=extract $(REPAIR_RUN) > $(REPORTS)/repair_extract_$$round.log 2>&1 \
	    || { tail -20 $(REPORTS)/repair_extract_$$round.log; exit 1; }; \
	  grep '^REPAIR' $(REPORTS)/repair_extract_$$round.log; \
	  if [ $$round -gt $(REPAIR_ROUNDS) ] || ! grep -qx repair $(REPORTS)/repair_routed.txt; then break; fi; \
	  remove_only=$$([ $$round -gt $(CLOCK_ECO_ADD_ROUNDS) ] && echo 1 || echo 0); \
	  cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_before_repair_$$round.odb && \
	  REPAIR_ROUND=$$round REPAIR_STEP=repair BRX_CLOCK_ECO_REMOVE_ONLY=$$remove_only $(REPAIR_RUN) > $(REPORTS)/repair_routed_$$round.log 2>&1 \
	    || { tail -20 $(REPORTS)/repair_routed_$$round.log; exit 1; }; \
	  grep '^REPAIR\|^CLOCK ECO [bpas]' $(REPORTS)/repair_routed_$$round.log; \
	done
	last=$$(ls -t $(REPORTS)/repair_extract_*.log | head -1); \
	if grep -q '^REPAIR .* slew and capacitance [1-9]' $$last; then \
	  cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_before_capacitance.odb && \
	  REPAIR_STEP=capacitance $(REPAIR_RUN) > $(REPORTS)/repair_capacitance.log 2>&1 \
	    || { tail -20 $(REPORTS)/repair_capacitance.log; exit 1; }; \
	  grep '^REPAIR' $(REPORTS)/repair_capacitance.log; \
	  REPAIR_STEP=extract $(REPAIR_RUN) > $(REPORTS)/repair_extract_capacitance.log 2>&1 \
	    || { tail -20 $(REPORTS)/repair_extract_capacitance.log; exit 1; }; \
	  grep '^REPAIR' $(REPORTS)/repair_extract_capacitance.log; \
	fi

# OWN CHECKS
# The scan simulation takes the final database once it exists.
SCAN_ODB ?= $(if $(wildcard $(RESULTS)/6_final.odb),$(RESULTS)/6_final.odb,$(PLACED))
SCAN_CHAINS ?= $(REPORTS)/scan_chains.txt

.PHONY: scan-sim scan-sim-bad reset-sim reset-sim-bad

scan-sim:
	SCAN_ODB=$(SCAN_ODB) SCAN_CHAINS=$(SCAN_CHAINS) bash scripts/scan_shift_sim.sh

# The first flops of chains 0 and 7 trade scan inputs. This passes only if
# both chains return wrong bits.
scan-sim-bad:
	SCAN_ODB=$(SCAN_ODB) SCAN_CHAINS=$(SCAN_CHAINS) bash scripts/scan_shift_sim.sh --break 0 7

reset-sim:
	bash scripts/reset_sim.sh

# A copy of the RTL loses the reset of bist_done. This passes only if the
# bench reports bist_done unknown.
reset-sim-bad:
	bash scripts/reset_sim.sh --break

# Equivalence of brx_det_trace, brx_corr_latency and brx_corr_queue with
# mutant survivors, of brx_det behind its clock gate and clocked on every
# edge, and of brx_det with burst_stale unreset. The bad target checks the
# outputs against a change of each that matters, and passes only if every
# check fails, which it reports as damage rejected.
.PHONY: mutant-proof mutant-proof-bad

mutant-proof:
	bash scripts/mutant_proof.sh

mutant-proof-bad:
	bash scripts/mutant_proof.sh --break

# Stale-chain bench: a report stall released so that an idle detector
# fills for a fresh descriptor while the next one waits. The bad target runs
# it on a copy of the RTL with in_burst held set after a burst's first step,
# and passes only if the bench fails on detect_cycles.
.PHONY: stale-bench stale-bench-bad
OWN_CHECKS += stale-bench stale-bench-bad

stale-bench:
	bash scripts/stale_bench.sh

stale-bench-bad:
	bash scripts/stale_bench.sh --break

# MEMORY-TEST START, DETECTOR FILL AND WINDOW END
# Top-level benches of the memory-test start around rst_n, of 64 bursts
# that each start an idle detector on a one-sample word, and of syncs ending
# at the window's last bit; and a unit bench of the detector's first step
# under grant waits. Each bad target runs its bench on a copy of the RTL
# with the rule undone and passes only when the bench fails.
.PHONY: bist-bench bist-bench-bad prefetch-bench prefetch-bench-bad window-bench window-bench-bad \
  fetch-start fetch-start-bad
OWN_BENCHES = bist-bench bist-bench-bad prefetch-bench prefetch-bench-bad window-bench window-bench-bad \
  fetch-start fetch-start-bad
OWN_CHECKS += $(OWN_BENCHES)

bist-bench:
	bash scripts/bist_bench.sh

bist-bench-bad:
	bash scripts/bist_bench.sh --break

prefetch-bench:
	bash scripts/prefetch_bench.sh

prefetch-bench-bad:
	bash scripts/prefetch_bench.sh --break

window-bench:
	bash scripts/window_bench.sh

window-bench-bad:
	bash scripts/window_bench.sh --break

fetch-start:
	bash tests/unit/det/run_fetch_start.sh

fetch-start-bad:
	bash tests/unit/det/run_fetch_start.sh --break

# RING SEND AFTER RESET
# The ring unit bench, which also checks that the first configuration send
# after ring_rst_n comes on the fourth active edge. The bad target runs it
# with the wait after the reset cut to one edge (mutant draw 110).
.PHONY: ring-unit ring-unit-bad
OWN_BENCHES += ring-unit ring-unit-bad

ring-unit:
	bash tests/unit/ctl/run_ring.sh

ring-unit-bad:
	bash tests/unit/ctl/run_ring.sh --break

# BANK GATES
# Every register-bank gate of the synthesized netlist, with the flops behind
# it. The bad target cuts the first queue entry's gated net and passes only
# when the check rejects that netlist.
SYNTH_NETLIST = $(RESULTS)/1_2_yosys.v
GATES_BAD = build/own/gates-bad/1_2_yosys.v

.PHONY: gate-banks gate-banks-bad
OWN_CHECKS += gate-banks gate-banks-bad

gate-banks:
	python3 scripts/gate_banks.py --netlist $(SYNTH_NETLIST)

gate-banks-bad:
	mkdir -p $(dir $(GATES_BAD))
	awk '/g_entry\[0\]\.u_cg_entry\.u_cell/ { hit = 1 } \
	  hit && !done && /\.GCLK\(/ { sub(/\.GCLK\(/, ".GCLK(cut_"); done = 1 } { print }' \
	  $(SYNTH_NETLIST) > $(GATES_BAD)
	cmp -s $(SYNTH_NETLIST) $(GATES_BAD) && { echo "gate-banks: damage not applied"; exit 1; } || true
	if python3 scripts/gate_banks.py --netlist $(GATES_BAD) > $(GATES_BAD).log; then \
	  echo "gate-banks: damaged netlist NOT rejected"; exit 1; \
	else \
	  grep "GATES FAIL" $(GATES_BAD).log; echo "gate-banks: damaged netlist rejected as expected"; \
	fi

# HAND-OFF VIEWS
# GDS, abstract LEF and scan netlist from the routed database, then the SPEF
# of each corner, the clock arrivals on it, the hand-off constraints of both
# modes for each corner, and a timing model per corner from its functional
# constraints. Every corner is read in sessions of its own. check_views.py
# holds the LEF, the models and the netlist to the top's ports and die.
VIEWS = build/views
VIEWS_LOGS = $(BUILD)/logs/views
VIEWS_SDC = flow/constraints/handoff
VIEWS_CLOCKS = $(REPORTS)/clocks_views.txt
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift
VIEWS_PLATFORM = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_RUN = VIEWS_ODB=$(FINAL_ODB) VIEWS_OUT=$(VIEWS) $(VIEWS_PLATFORM) openroad -exit -no_splash -threads 4
VIEWS_CHECK = openroad -python -exit -no_splash scripts/check_views.py --odb $(FINAL_ODB) --views $(VIEWS)

# The final clock report is extracted at nominal capacitance for every
# corner, so the hand-off latencies come from each corner's own SPEF instead.
VIEWS_CLOCK_RUN = REPORT_ODB=$(FINAL_ODB) REPORT_SDC=flow/constraints/maumee_brx.sdc \
  LAYER_RC=flow/scripts/layer_rc.tcl $(VIEWS_PLATFORM) openroad -exit -no_splash -threads 4 flow/scripts/report_clocks.tcl
VIEWS_GENERATE = python3 scripts/handoff_sdc.py --templates $(VIEWS_SDC) --clocks $(VIEWS_CLOCKS)
VIEWS_COMPARE = COMPARE_ODB=$(FINAL_ODB) $(VIEWS_PLATFORM) openroad -exit -no_splash -threads 4 flow/scripts/handoff_timing.tcl

.PHONY: views views-check views-bad views-sdc views-sdc-bad
views:
	rm -rf $(VIEWS) $(VIEWS_CLOCKS)
	mkdir -p $(VIEWS) $(VIEWS_LOGS)
	cp $(FINAL_GDS) $(VIEWS)/maumee_brx.gds
	$(MAKE) --no-print-directory views-netlist
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_STEP=parasitics VIEWS_CORNER=$$corner $(VIEWS_RUN) -log $(VIEWS_LOGS)/$$corner.parasitics.log \
	    flow/scripts/views.tcl || exit 1; \
	  REPORT_CORNER=$$corner REPORT_SPEF=$(VIEWS)/maumee_brx_$$corner.spef $(VIEWS_CLOCK_RUN) \
	    > $(VIEWS_LOGS)/$$corner.clocks.log || exit 1; \
	  grep '^CLOCKS' $(VIEWS_LOGS)/$$corner.clocks.log >> $(VIEWS_CLOCKS) || exit 1; \
	done
	cat $(VIEWS_CLOCKS)
	$(VIEWS_GENERATE) --out $(VIEWS)
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_STEP=model VIEWS_CORNER=$$corner VIEWS_SDC=$(VIEWS)/maumee_brx_func_$$corner.sdc $(VIEWS_RUN) \
	    -log $(VIEWS_LOGS)/$$corner.model.log flow/scripts/views.tcl || exit 1; \
	done
	$(MAKE) --no-print-directory views-model-checks
	$(MAKE) --no-print-directory views-sdc
	$(VIEWS_CHECK)
	$(MAKE) --no-print-directory views-model

views-check:
	$(VIEWS_CHECK)

# The same check on views damaged in memory: the LEF's size, a TopMetal2
# shape, a pin in each model and a bus in the netlist. It passes only if
# every damaged view is rejected, and if the comparison rejects a damaged
# hand-off SDC.
views-bad:
	$(VIEWS_CHECK) --damage --expect-fail
	$(MAKE) --no-print-directory views-sdc-bad

# Writes the hand-off SDC files again from the corners' clock arrivals, then
# times the final layout with each of them beside the flow's constraints of
# the same mode.
views-sdc:
	$(VIEWS_GENERATE) --out $(VIEWS)
	status=0; \
	for corner in $(VIEWS_CORNERS); do for mode in $(VIEWS_MODES); do \
	  COMPARE_CORNER=$$corner COMPARE_MODE=$$mode COMPARE_SPEF=$(VIEWS)/maumee_brx_$$corner.spef \
	    COMPARE_HANDOFF_SDC=$(VIEWS)/maumee_brx_$${mode}_$$corner.sdc \
	    COMPARE_FLOW_SDC=flow/constraints/maumee_brx_$$mode.sdc \
	    $(VIEWS_COMPARE) > $(VIEWS_LOGS)/$$corner.$$mode.compare.log 2>&1 || status=1; \
	  grep '^HANDOFF' $(VIEWS_LOGS)/$$corner.$$mode.compare.log || status=1; \
	done; done; \
	exit $$status

# The functional slow constraints with the sample input budget 0.5 ns later.
# It passes only if the comparison rejects the sample ports for setup.
VIEWS_DAMAGED = $(VIEWS_LOGS)/damaged
views-sdc-bad:
	rm -rf $(VIEWS_DAMAGED)
	mkdir -p $(VIEWS_DAMAGED)
	sed 's/^set_input_delay -clock clk_io -max 3.5 \[get_ports smp_\*\]$$/set_input_delay -clock clk_io -max 4.0 [get_ports smp_*]/' \
	  $(VIEWS)/maumee_brx_func_slow.sdc > $(VIEWS_DAMAGED)/maumee_brx_func_slow.sdc
	! cmp -s $(VIEWS)/maumee_brx_func_slow.sdc $(VIEWS_DAMAGED)/maumee_brx_func_slow.sdc
	COMPARE_CORNER=slow COMPARE_MODE=func COMPARE_SPEF=$(VIEWS)/maumee_brx_slow.spef \
	  COMPARE_HANDOFF_SDC=$(VIEWS_DAMAGED)/maumee_brx_func_slow.sdc COMPARE_FLOW_SDC=flow/constraints/maumee_brx_func.sdc \
	  $(VIEWS_COMPARE) > $(VIEWS_DAMAGED)/compare.log 2>&1; \
	status=$$?; \
	grep '^HANDOFF' $(VIEWS_DAMAGED)/compare.log; \
	rejected=$$(grep -c '^HANDOFF slow func: smp_[^ ]* setup (clocked) slack .* off by -0.50[0-9] ns$$' $(VIEWS_DAMAGED)/compare.log); \
	if [ $$status -eq 1 ] && [ $$rejected -eq 26 ] && grep -q '^HANDOFF slow func: FAIL' $(VIEWS_DAMAGED)/compare.log; then \
	  echo "views-sdc-bad: the damaged smp_* budget was rejected at $$rejected of 26 sample ports"; \
	else \
	  echo "views-sdc-bad: the damage was not rejected (exit $$status, $$rejected of 26 sample ports)"; exit 1; \
	fi


# HAND-OFF NETLIST
# The final database without its fill cells. Unlike the flow's 6_final.v it
# keeps the antenna diodes, whose pins the SPEF names.
FILL_CELLS := $(shell sed -n 's/^export FILL_CELLS = //p' flow/config.mk)

.PHONY: views-netlist
views-netlist:
	NETLIST_ODB=$(FINAL_ODB) NETLIST_OUT=$(VIEWS)/maumee_brx.v FILL_CELLS="$(FILL_CELLS)" \
	  openroad -exit -no_splash -threads 4 flow/scripts/handoff_netlist.tcl

# CHECK VALUES OF THE MODELS
# write_timing_model leaves the derates out of its setup and hold values and
# writes them for an ideal edge. Each corner's values are timed again on the
# hand-off netlist with that corner's SPEF and functional constraints, as
# tables over the input transition, and written into the model in place. The
# rewrite refuses a model that has been rewritten already.
MODEL_TRANSITIONS = 0.01 0.03 0.08 0.2 0.5 1.0 2.0
MODEL_CHECKS_RUN = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 CHECKS_NETLIST=$(VIEWS)/maumee_brx.v \
  CHECKS_TRANSITIONS="$(MODEL_TRANSITIONS)" timeout 1800 sta -threads 4 -no_splash -exit flow/scripts/model_checks.tcl

MODEL_CHECK_CORNERS ?= slow typ fast

.PHONY: views-model-checks
views-model-checks:
	mkdir -p $(VIEWS_LOGS)
	for corner in $(MODEL_CHECK_CORNERS); do \
	  CHECKS_CORNER=$$corner CHECKS_SPEF=$(VIEWS)/maumee_brx_$$corner.spef CHECKS_SDC=$(VIEWS)/maumee_brx_func_$$corner.sdc \
	    $(MODEL_CHECKS_RUN) > $(VIEWS_LOGS)/$$corner.checks.log 2>&1 || { tail -3 $(VIEWS_LOGS)/$$corner.checks.log; exit 1; }; \
	  python3 scripts/model_checks.py --model $(VIEWS)/maumee_brx_$$corner.lib --checks $(VIEWS_LOGS)/$$corner.checks.log \
	    --sdc $(VIEWS)/maumee_brx_func_$$corner.sdc --corner $$corner --out $(VIEWS)/maumee_brx_$$corner.lib || exit 1; \
	done

# CHIP-LEVEL TIMING OF THE MODELS
# A small chip netlist holds the block once as its Liberty model and once as
# its netlist with SPEF, with the same sg13g2_buf_4 on every input, the same
# loads and each corner's functional SDC. The worst setup and hold slack of
# every port must agree within 20 ps. Each corner and view gets a session of
# its own, since OpenSTA mixes the delays of corners loaded together.
MODEL_CHECK = build/model-check
MODEL_SDC ?= $(VIEWS)/maumee_brx_func_CORNER.sdc
MODEL_RUN = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 CHIP_NETLIST=$(MODEL_CHECK)/chip.v CHIP_INSTANCE=u_brx \
  CHIP_BLOCK=$(VIEWS)/maumee_brx.v timeout 1800 sta -threads 4 -no_splash -exit flow/scripts/chip_timing.tcl
MODEL_COMPARE = python3 scripts/compare_chip_timing.py --limit 0.020

.PHONY: views-model views-model-bad
views-model:
	rm -rf $(MODEL_CHECK)
	mkdir -p $(MODEL_CHECK)
	python3 scripts/chip_netlist.py --block $(VIEWS)/maumee_brx.v --out $(MODEL_CHECK)/chip.v \
	  $(foreach corner,slow typ fast,--spef $(VIEWS)/maumee_brx_$(corner).spef $(MODEL_CHECK)/chip_$(corner).spef)
	status=0; \
	for corner in slow typ fast; do \
	  sdc=$$(echo '$(MODEL_SDC)' | sed "s/CORNER/$$corner/g"); \
	  CHIP_VIEW=model CHIP_CORNER=$$corner CHIP_SDC=$$sdc CHIP_MODEL=$(VIEWS)/maumee_brx_$$corner.lib \
	    $(MODEL_RUN) > $(MODEL_CHECK)/model_$$corner.log 2>&1 || { tail -3 $(MODEL_CHECK)/model_$$corner.log; status=1; }; \
	  CHIP_VIEW=flat CHIP_CORNER=$$corner CHIP_SDC=$$sdc CHIP_SPEF=$(VIEWS)/maumee_brx_$$corner.spef \
	    CHIP_BOUNDARY_SPEF=$(MODEL_CHECK)/chip_$$corner.spef \
	    $(MODEL_RUN) > $(MODEL_CHECK)/flat_$$corner.log 2>&1 || { tail -3 $(MODEL_CHECK)/flat_$$corner.log; status=1; }; \
	done; \
	$(MODEL_COMPARE) --reports $(MODEL_CHECK) || status=1; \
	$(MAKE) --no-print-directory views-model-bad || status=1; \
	exit $$status

# The slow model's clock-to-output arc of rpt_valid and its check values of
# smp_valid, each 100 ps later, against the flat timing of views-model. It
# passes only if both ports are rejected.
views-model-bad:
	rm -rf $(MODEL_CHECK)/bad
	mkdir -p $(MODEL_CHECK)/bad
	cp $(MODEL_CHECK)/flat_slow.log $(MODEL_CHECK)/bad/
	python3 scripts/shift_model_arc.py --model $(VIEWS)/maumee_brx_slow.lib --out $(MODEL_CHECK)/bad/delay_slow.lib \
	  --pin rpt_valid --tables delay --shift 0.100
	python3 scripts/shift_model_arc.py --model $(MODEL_CHECK)/bad/delay_slow.lib --out $(MODEL_CHECK)/bad/maumee_brx_slow.lib \
	  --pin smp_valid --tables check --shift 0.100
	CHIP_VIEW=model CHIP_CORNER=slow CHIP_SDC=$$(echo '$(MODEL_SDC)' | sed "s/CORNER/slow/g") \
	  CHIP_MODEL=$(MODEL_CHECK)/bad/maumee_brx_slow.lib $(MODEL_RUN) > $(MODEL_CHECK)/bad/model_slow.log 2>&1
	$(MODEL_COMPARE) --reports $(MODEL_CHECK)/bad --corners slow --expect-fail rpt_valid smp_valid
