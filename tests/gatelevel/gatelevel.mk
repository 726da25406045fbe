# ===========================================================================
# gatelevel.mk  Gate-level workload on both kits and the macro map
# ===========================================================================

# Included after tools/tools.mk and flow/layout.mk, whose kit paths, sky130
# netlist rules and final netlists it uses
.PHONY: gatelevel check-streams test-check-streams macro-map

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

# The routed IHP netlists against the synthesized sky130 reference
GATELEVEL_NETLISTS.ihp    := $(BRANCH_FINAL).v $(TOP_FINAL).v
GATELEVEL_NETLISTS.sky130 := $(SYNTH_SKY130)

include tools/gatelevel_tools.mk

# ---------------------------------------------------------------------------
# Workload run of one kit and its transfer log
# ---------------------------------------------------------------------------

# The netlists are order-only, so that no layout stage starts from here.
# The stamp holds the hash of every input, and the run starts again only
# when that content changes. The run log stays when the run fails, the
# transfer log is written only after BENCH PASS.
define gatelevel_rules
$(GATELEVEL_DIR)/$(1)/inputs.sha: FORCE | $(GATELEVEL_NETLISTS.$(1))
	@$$(call content_stamp,$$@,$(GATELEVEL_NETLISTS.$(1)) $(GATELEVEL_MODELS.$(1)) $(GATELEVEL_BENCH) \
	  $(GATELEVEL_CASES) tests/gatelevel/streams.py tools/gatelevel_tools.mk,$(1) $(GATELEVEL_PLUSARGS) $$(GATELEVEL_SIM_VERSION))

$(GATELEVEL_DIR)/$(1)/transfers.log: $(GATELEVEL_DIR)/$(1)/inputs.sha
	@rm -f $$@
	@echo "gate level: $(strip $(GATELEVEL_PLUSARGS)) on $(GATELEVEL_NETLISTS.$(1))"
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

# The comparison runs on every call, the runs only on new content
check-streams: $(GATELEVEL_DIR)/ihp/transfers.log $(GATELEVEL_DIR)/sky130/transfers.log
	@python3 tests/gatelevel/streams.py compare $(GATELEVEL_DIR)/ihp/transfers.log \
	  $(GATELEVEL_DIR)/sky130/transfers.log

gatelevel: check-streams

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

# Each faulty copy of the sky130 log must fail the comparison. A run log
# without transfers must fail the extraction.
STREAMS_BAD_DIR := $(GATELEVEL_DIR)/bad
STREAMS_FAULTS  := cycle bit order drop empty

test-check-streams: $(GATELEVEL_DIR)/ihp/transfers.log $(GATELEVEL_DIR)/sky130/transfers.log
	@mkdir -p $(STREAMS_BAD_DIR)
	@for fault in $(STREAMS_FAULTS); do \
	  python3 tests/gatelevel/streams.py alter $$fault $(GATELEVEL_DIR)/sky130/transfers.log \
	    $(STREAMS_BAD_DIR)/$$fault.log || exit 1; \
	  if python3 tests/gatelevel/streams.py compare $(GATELEVEL_DIR)/ihp/transfers.log \
	      $(STREAMS_BAD_DIR)/$$fault.log > $(STREAMS_BAD_DIR)/$$fault.out 2>&1; then \
	    echo "bad input: $$fault passed, the comparison did not see the fault"; exit 1; \
	  fi; \
	  echo "bad input: $$fault: $$(head -1 $(STREAMS_BAD_DIR)/$$fault.out)"; \
	done
	@sed -e '/^TRANSFER /d' -e 's/^TRANSFERS .*/TRANSFERS 0/' $(GATELEVEL_DIR)/sky130/run.log \
	  > $(STREAMS_BAD_DIR)/silent_run.log
	@if python3 tests/gatelevel/streams.py extract $(STREAMS_BAD_DIR)/silent_run.log \
	    $(STREAMS_BAD_DIR)/silent.log > $(STREAMS_BAD_DIR)/silent.out 2>&1; then \
	  echo "bad input: silent passed, the extraction took a run without transfers"; exit 1; \
	fi
	@echo "bad input: silent: $$(head -1 $(STREAMS_BAD_DIR)/silent.out)"
	@echo "bad input: every faulty stream failed"

# ---------------------------------------------------------------------------
# Replacement map of the two kits
# ---------------------------------------------------------------------------

# The sky130 reference netlists against the routed IHP netlists, order-only
# and hashed as above
MACRO_MAP_NETLISTS := $(SYNTH_SKY130) $(BRANCH_FINAL).v $(TOP_FINAL).v
MACRO_MAP_VIEWS    := $(filter %.lib %.lef,$(KIT_VIEWS.sky130) $(KIT_VIEWS.ihp))
MACRO_MAP_DIR      := $(BUILD)/macro-map

$(MACRO_MAP_DIR)/inputs.sha: FORCE | $(MACRO_MAP_NETLISTS)
	@$(call content_stamp,$@,$(MACRO_MAP_NETLISTS) $(MACRO_MAP_VIEWS) scripts/macro_map.py,macro map)

doc/macro_map.rst: $(MACRO_MAP_DIR)/inputs.sha
	@python3 scripts/macro_map.py --pdk-root $(PDK_ROOT) --output $@ $(MACRO_MAP_NETLISTS)

macro-map: doc/macro_map.rst
