# ===========================================================================
# gatelevel.mk  Gate-level workload on both kits and the macro map
# ===========================================================================

# Included after tools/tools.mk, whose kit paths and netlist rules it uses
.PHONY: gatelevel macro-map

# ---------------------------------------------------------------------------
# Inputs of the gate-level runs
# ---------------------------------------------------------------------------

# The sustained workload by default. Another run of the bench is chosen
# with GATELEVEL_TEST and GATELEVEL_SEED, and gets its own folder.
GATELEVEL_TEST  ?= workload
GATELEVEL_SEED  ?=
GATELEVEL_RUN   := $(GATELEVEL_TEST)$(if $(GATELEVEL_SEED),_seed$(GATELEVEL_SEED))
GATELEVEL_DIR   := $(BUILD)/gatelevel/$(GATELEVEL_RUN)
GATELEVEL_PLUSARGS := +test=$(GATELEVEL_TEST) $(if $(GATELEVEL_SEED),+seed=$(GATELEVEL_SEED))
GATELEVEL_BENCH := tests/tb/fde_top_tb.sv tests/gatelevel/fde_gatelevel_top.sv
GATELEVEL_CASES := $(wildcard tests/cases/$(GATELEVEL_TEST).*.hex)

# Each kit runs with its own cell and memory models. The sky130 memory is
# the project's quiet cycle model, since the kit's model prints every access.
GATELEVEL_MODELS.ihp := $(IHP_CELLS)/verilog/sg13g2_stdcell.v $(IHP_CELLS)/verilog/sg13g2_udp.v \
  $(foreach macro,$(IHP_MACROS),$(IHP_SRAM)/verilog/$(macro).v) \
  $(IHP_SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(IHP_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
GATELEVEL_MODELS.sky130 := $(SKY_CELLS)/verilog/primitives.v $(SKY_CELLS)/verilog/sky130_fd_sc_hd.v \
  tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v

GATELEVEL_NETLISTS.ihp    := $(BUILD)/fde_branch/synth/fde_branch.v $(BUILD)/fde_top/synth/fde_top.v
GATELEVEL_NETLISTS.sky130 := $(BUILD)/fde_branch/synth/sky130/fde_branch.v $(BUILD)/fde_top/synth/sky130/fde_top.v

include tools/gatelevel_tools.mk

# ---------------------------------------------------------------------------
# Workload run of one kit and its transfer log
# ---------------------------------------------------------------------------

# The run log stays when the run fails, the transfer log is written only
# after BENCH PASS
define gatelevel_rules
$(GATELEVEL_DIR)/$(1)/transfers.log: $(GATELEVEL_NETLISTS.$(1)) $(GATELEVEL_BENCH) $(GATELEVEL_CASES) \
    tests/gatelevel/streams.py
	@mkdir -p $(GATELEVEL_DIR)/$(1)
	@echo "gate level: $(strip $(GATELEVEL_PLUSARGS)) on the $(1) netlists"
	@start=$$$$(date +%s); \
	  $$(call gatelevel_run,$(1),$(GATELEVEL_DIR)/$(1)/run.log); \
	  status=$$$$?; \
	  echo "gate level: $(1) run ended with exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	  grep -v '^TRANSFER ' $(GATELEVEL_DIR)/$(1)/run.log | tail -4; \
	  test $$$$status -eq 0
	@python3 tests/gatelevel/streams.py extract $(GATELEVEL_DIR)/$(1)/run.log $$@
endef

$(foreach kit,ihp sky130,$(eval $(call gatelevel_rules,$(kit))))

# ---------------------------------------------------------------------------
# Comparison of the two streams
# ---------------------------------------------------------------------------

$(GATELEVEL_DIR)/compared: $(GATELEVEL_DIR)/ihp/transfers.log $(GATELEVEL_DIR)/sky130/transfers.log
	@python3 tests/gatelevel/streams.py compare $(GATELEVEL_DIR)/ihp/transfers.log \
	  $(GATELEVEL_DIR)/sky130/transfers.log
	@touch $@

gatelevel: $(GATELEVEL_DIR)/compared

# ---------------------------------------------------------------------------
# Macro and clock gate map of the two kits
# ---------------------------------------------------------------------------

MACRO_MAP_NETLISTS := $(BUILD)/fde_branch/synth/sky130/fde_branch.v $(BUILD)/fde_top/synth/sky130/fde_top.v \
  $(BUILD)/fde_branch/synth/fde_branch.v $(BUILD)/fde_top/synth/fde_top.v

doc/macro_map.rst: $(MACRO_MAP_NETLISTS) scripts/macro_map.py
	@python3 scripts/macro_map.py --pdk-root $(PDK_ROOT) --output $@ $(MACRO_MAP_NETLISTS)

macro-map: doc/macro_map.rst
