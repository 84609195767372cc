ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/ctl
CELLS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
VFLAGS := --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
          -Wno-TIMESCALEMOD -Wno-REALCVT -DFUNCTIONAL
KIT    := $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v
RTL    := $(ROOT)/rtl

BENCHES := tb_fmt tb_ring tb_mbist

FMT_SRC   := $(RTL)/brx_clock_gate.sv $(RTL)/brx_fmt.sv
RING_SRC  := $(RTL)/brx_clock_gate.sv $(RTL)/brx_sync.sv $(RTL)/brx_reset_sync.sv $(RTL)/brx_ring.sv
MBIST_SRC := $(RTL)/brx_clock_gate.sv $(RTL)/brx_sram_1p.sv $(RTL)/brx_sram_2p.sv \
             $(RTL)/brx_mbist.sv $(SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             $(SRAMS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(SRAMS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
             $(SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAMS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
             $(SRAMS)/RM_IHPSG13_2P_512x16_c2_bm_bist.v

.PHONY: all $(BENCHES)
all: $(BENCHES)

define bench_rule
$(BUILD)/$(1)/V$(1): $(1).sv $(2)
	verilator $(VFLAGS) --top-module $(1) -Mdir $(BUILD)/$(1) $(2) $(1).sv $(KIT)

$(1): $(BUILD)/$(1)/V$(1)
	cd $(BUILD) && $(BUILD)/$(1)/V$(1) +verilator+seed+$(or $(SEED),1) | tee $(BUILD)/$(1).log
	grep -q "^PASS $(1)" $(BUILD)/$(1).log
endef

$(eval $(call bench_rule,tb_fmt,$(FMT_SRC)))
$(eval $(call bench_rule,tb_ring,$(RING_SRC)))
$(eval $(call bench_rule,tb_mbist,$(MBIST_SRC)))
