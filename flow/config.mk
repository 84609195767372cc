# PATHS
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow
FLOORPLAN_DIR ?= $(PROJECT_DIR)/build/flow/floorplan

# DESIGN
export DESIGN_NAME = maumee_brx
export DESIGN_NICKNAME = maumee_brx
export PLATFORM = ihp-sg13g2
RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(RTL_DIR)/brx_pkg.sv \
  $(filter-out %/brx_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(FLOW_DIR)/constraints/maumee_brx.sdc

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_512x64_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist \
  RM_IHPSG13_2P_512x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# CORNERS
# Synthesis maps to the slow corner alone. Repair sees both corners.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/synth_keep_macros.tcl

# FLOORPLAN
include $(FLOW_DIR)/outline.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_DIR)/pins.tcl
export BRX_MACRO_HALO = 20
export MACRO_PLACE_HALO = $(BRX_MACRO_HALO) $(BRX_MACRO_HALO)
export TAPCELL_TCL = $(FLOW_DIR)/scripts/cut_rows.tcl
export MAKE_TRACKS = $(FLOW_DIR)/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_replace.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/queue_array.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
# Descriptor queue tiles (um) between the south macros and u_slot2
export BRX_QUEUE_REGION = 910 100 2130 505
export BRX_QUEUE_COLUMNS = 16
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/macro_pins.tcl
# Pins stay where release 1.1 placed them.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/release_pins.tcl
export BRX_PINS = $(FLOW_DIR)/pins.tcl

# CLOCK TREE
# Leaves are clustered by 8 because the kit limits every output, on clock
# nets too, to a fanout of 8. The trunk gets a buffer every 200 um. The
# leaves are driven by sg13g2_buf_4, and no dummy loads are added, because
# the clock network is most of the power. The tree builder uses its root
# buffer at the root of every gated subtree and for its delay buffers too:
# with sg13g2_buf_8 there in place of sg13g2_buf_16, the tree stage on run
# S15's placement (trial T21A) gave an estimated clock group of 14.6 mW
# against 21.4 mW, and a register spread of 0.495 ns against 0.641 ns at
# slow.
# The tree builder balances the gated branches against the register tree
# itself. Without that (-no_insertion_delay) the gates behind u_cg_det and
# u_cg_fmt arrived up to 1.8 ns late with no earlier net in their branch.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 200 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export BRX_SDC = $(FLOW_DIR)/constraints/maumee_brx.sdc
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
# SRAM clock advance (ns, slow corner) and sink reach (um)
export BRX_SRAM_CLOCK_ADVANCE = 1.0
export BRX_CLOCK_SINK_REACH = 150
# Gates and leaf buffers whose registers arrive further than this (ns, slow)
# from the register mean are moved after the tree
export BRX_CLOCK_WINDOW = 0.12
# Reach (um) of a moved leaf or gate to its new tap, the longest segment
# (um) of a tap wire between repeaters, and leaf passes
export BRX_CLOCK_TAP_REACH = 1500
export BRX_CLOCK_TAP_SEGMENT = 400
export BRX_CLOCK_LEAF_PASSES = 1
# Clock balance on the routed, extracted database (clock_balance_routed.tcl):
# the register arrival window (ns, slow) that it aims at, 0.13 ns inside the
# spread limit of 0.35 ns for what routing moves after the last round (up to
# 0.08 ns in run S10's last rounds, plus stages that come out long); the
# slew (ns, slow) above which a late branch's buffer is made stronger; and
# the setup slack (ns, slow) below which a register is clocked later and to
# which the routed repair works
export BRX_CLOCK_ECO_WINDOW = 0.22
export BRX_CLOCK_ECO_SLEW = 0.2
export BRX_CLOCK_ECO_SETUP = 0.25
# Largest branch (registers) that the third round of the routed clock
# balance changes
export BRX_CLOCK_ECO_LOCAL = 64
# Half the detour (um) by which the legalized stages of a routed clock
# balance chain may lengthen its clock path; a chain that goes further is
# taken out again (repair_routed.tcl)
export BRX_CLOCK_ECO_MOVE = 80
# Longest net (um, terminal box half-perimeter) on which the routed clock
# balance adds a stage, and the rounds in which it may add stages; later
# rounds only take stages out
export BRX_CLOCK_ECO_REACH = 100
export BRX_CLOCK_ECO_ADD_ROUNDS = 0
# Rounds of the routed repair, and how late (ns, slow) after the register
# mean a port register may be clocked before a long clock net of its path
# gets a repeater (sign-off allows 0.5 ns). One round cleared hold in run
# S16 (copy S16f), and a second stopped in repair_design with RSZ-0074 (a
# net whose global route reached one of its two pins).
export BRX_REPAIR_ROUNDS = 1
export BRX_PORT_CLOCK_LATE = 0.35

# TIMING REPAIR
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/layer_rc.tcl
# The hold margin is kept small because the routed repair stage catches
# what the estimates miss. Most hold fixes are scan hops between neighbours.
export HOLD_SLACK_MARGIN = 0.05
# Slew and capacitance margins are 20% because long nets extract up to 20%
# over their estimate.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_layers.tcl

# ANTENNAS
# The flow's own hooks replace the stock repair steps, which take no margin,
# and leave every net 10% under the kit's ratios.
export BRX_ANTENNA_MARGIN = 10
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_antennas.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/detail_route_antennas.tcl

# FILL
# Plain fill only, because the decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
