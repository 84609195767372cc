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

# Cell area that sizes the outline, in place of the synthesized one.
CELL_AREA_UM2 ?=

PLACED ?= $(RESULTS)/3_place.odb

.PHONY: ci test model-test cases-check bench signoff-function synth outline floorplan place cts route final \
  signoff picture cells check-floorplan check-floorplan-bad check-top-metal check-top-metal-bad ci-place early clean-flow

# CONTINUOUS INTEGRATION
ci: model-test cases-check signoff-function ci-place early check-floorplan-bad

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
	python3 flow/floorplan.py --stat $(REPORTS)/synth_stat.txt --out $(FLOORPLAN_OUT) \
	  $(if $(CELL_AREA_UM2),--cell-area $(CELL_AREA_UM2))

floorplan: outline
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# FULL SIGN-OFF
# Rebuilds from synthesis to GDS, then runs the sign-off tool and every own
# check even when an earlier one fails, and fails if any of them did.
OWN_CHECKS = check-floorplan check-top-metal check-top-metal-bad scan-sim scan-sim-bad reset-sim reset-sim-bad \
  mutant-proof mutant-proof-bad

signoff:
	rm -rf $(BUILD)
	$(MAKE) --no-print-directory final
	status=0; \
	signoff run signoff/maumee_brx.toml --out build/signoff-full || status=1; \
	for target in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status

# CHECKS OF THE PLACED DESIGN
ci-place: outline
	$(ORFS) $(CURDIR)/$(PLACED)
	CI_ODB=$(PLACED) CI_SDC=flow/constraints/maumee_brx.sdc \
	  openroad -exit -no_splash -threads $(NUM_CORES) -log $(BUILD)/ci_checks.log flow/scripts/ci_checks.tcl
	$(MAKE) --no-print-directory check-floorplan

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

# Equivalence of brx_det_trace and brx_corr_latency with two survivors of the
# mutant draw, and of brx_det behind its clock gate and clocked on every edge.
# The bad target checks the outputs against a change of each that matters,
# and passes only if all three checks fail.
.PHONY: mutant-proof mutant-proof-bad

mutant-proof:
	bash scripts/mutant_proof.sh

mutant-proof-bad:
	bash scripts/mutant_proof.sh --break

# ECO ON THE ROUTED DESIGN
# Reads the base 6_final views and writes the eco variant, whose 6_final
# report, netlist and GDS come from the flow's own final steps.
ECO_RESULTS = $(BUILD)/results/ihp-sg13g2/maumee_brx/eco
ECO_REPORTS = $(BUILD)/reports/ihp-sg13g2/maumee_brx/eco

.PHONY: eco
eco:
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(BUILD)/logs/ihp-sg13g2/maumee_brx/eco
	ECO_IN=$(RESULTS) ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 FLOW_DIR=$(CURDIR)/flow \
	  openroad -exit -no_splash -threads $(NUM_CORES) -log $(BUILD)/logs/ihp-sg13g2/maumee_brx/eco/eco.log \
	  flow/scripts/eco.tcl
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# HAND-OFF VIEWS
# GDS, abstract LEF, a timing model per corner, the scan netlist, SPEF and
# the constraints of both modes, from the routed database.
VIEWS = build/views
VIEWS_RUN = VIEWS_ODB=$(FINAL_ODB) VIEWS_OUT=$(VIEWS) VIEWS_SPEF=$(RESULTS)/6_final.spef \
  VIEWS_SDC=flow/constraints/maumee_brx.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  openroad -exit -no_splash flow/scripts/views.tcl

.PHONY: views
views:
	mkdir -p $(VIEWS)
	cp $(FINAL_GDS) $(VIEWS)/maumee_brx.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/maumee_brx.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/maumee_brx.spef
	cp flow/constraints/maumee_brx_func.sdc flow/constraints/maumee_brx_shift.sdc flow/constraints/maumee_brx.sdc $(VIEWS)/
	for corner in slow typ fast; do VIEWS_CORNER=$$corner $(VIEWS_RUN) || exit 1; done
