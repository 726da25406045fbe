# ===========================================================================
# sim.mk  Scan shift and four-state checks of the routed netlists
# ===========================================================================

# Included after flow/layout.mk, tools/tools.mk and tests/gatelevel/gatelevel.mk,
# whose final netlists, kit paths and simulation models it uses
.PHONY: checks-sim check-scan-shift check-four-state test-checks-sim

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

SIM_CHECK_DIR     := $(BUILD)/checks/sim
SIM_CHECK_TOP     := $(TOP_FINAL).v
SIM_CHECK_BRANCH  := $(BRANCH_FINAL).v
SIM_CHECK_MODELS  := $(GATELEVEL_MODELS.ihp)
SIM_CHECK_CELLS   := $(IHP_CELLS)/verilog/sg13g2_stdcell.v \
  $(foreach macro,$(IHP_MACROS),$(IHP_SRAM)/verilog/$(macro).v)
SIM_CHECK_SEED    ?= 1
SCAN_SHIFT_BENCH  := checks/sim/fde_scan_shift_tb.sv
FOUR_STATE_BENCH  := checks/sim/fde_control_monitor.sv checks/sim/fde_four_state_tb.sv

include tools/checks_sim_tools.mk

# ---------------------------------------------------------------------------
# Checks as shell commands
# ---------------------------------------------------------------------------

# $(call scan_shift_check,DIR,TOP,BRANCH): chain trace, shift run, report.
# The shift runs whenever the trace wrote its lengths, also after a trace
# fault, so that the report holds both results. Exit status of the report.
scan_shift_check = mkdir -p $(1) && rm -f $(1)/report.txt $(1)/chains.txt $(1)/lengths.hex $(1)/shift.log; \
  start=$$(date +%s); \
  python3 checks/sim/scan_chains.py --top $(2) --branch $(3) --out $(1) $(SIM_CHECK_CELLS) > $(1)/trace.log 2>&1; \
  trace=$$?; \
  run=none; \
  if [ -s $(1)/lengths.hex ]; then \
    $(call checks_sim_run,fde_scan_shift_tb,$(SIM_CHECK_MODELS) $(3) $(2) $(SCAN_SHIFT_BENCH),\
      +lengths=$(1)/lengths.hex +seed=$(SIM_CHECK_SEED),$(1)/shift.log); \
    run=$$?; \
  fi; \
  python3 checks/sim/sim_report.py scan --trace $(1)/chains.txt --trace-status $$trace --log $(1)/shift.log \
    --sim-status $$run --seconds $$(( $$(date +%s) - start )) --netlists "$(2) with four instances of $(3)" \
    --out $(1)/report.txt

# $(call four_state_check,DIR,TOP,BRANCH): power-on run and report
four_state_check = mkdir -p $(1) && rm -f $(1)/report.txt $(1)/run.log; \
  start=$$(date +%s); \
  $(call checks_sim_run,fde_four_state_tb,$(SIM_CHECK_MODELS) $(3) $(2) $(FOUR_STATE_BENCH),,$(1)/run.log); \
  run=$$?; \
  python3 checks/sim/sim_report.py four-state --log $(1)/run.log --sim-status $$run \
    --seconds $$(( $$(date +%s) - start )) --netlists "$(2) with four instances of $(3)" --out $(1)/report.txt

# ---------------------------------------------------------------------------
# Checks of the routed netlists
# ---------------------------------------------------------------------------

# The final netlists are order-only: the checks never start a layout stage
check-scan-shift: | $(SIM_CHECK_TOP) $(SIM_CHECK_BRANCH)
	@echo "scan shift: routed netlists"
	@$(call scan_shift_check,$(SIM_CHECK_DIR)/scan_shift,$(SIM_CHECK_TOP),$(SIM_CHECK_BRANCH))

check-four-state: | $(SIM_CHECK_TOP) $(SIM_CHECK_BRANCH)
	@echo "four-state: routed netlists"
	@$(call four_state_check,$(SIM_CHECK_DIR)/four_state,$(SIM_CHECK_TOP),$(SIM_CHECK_BRANCH))

checks-sim: check-scan-shift check-four-state

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

SIM_BAD_DIR      := $(SIM_CHECK_DIR)/bad
SIM_BAD_NETLISTS := $(SIM_BAD_DIR)/swap/fde_branch.v $(SIM_BAD_DIR)/cut/fde_top.v \
  $(SIM_BAD_DIR)/enable/fde_branch.v $(SIM_BAD_DIR)/reset/fde_top.v

# The copies are written again whenever the routed netlists change
$(SIM_BAD_DIR)/inputs.sha: FORCE | $(SIM_CHECK_TOP) $(SIM_CHECK_BRANCH)
	@$(call content_stamp,$@,$(SIM_CHECK_TOP) $(SIM_CHECK_BRANCH) checks/sim/bad_netlists.py \
	  checks/sim/scan_chains.py,bad netlists)

$(SIM_BAD_NETLISTS) &: $(SIM_BAD_DIR)/inputs.sha
	@python3 checks/sim/bad_netlists.py --top $(SIM_CHECK_TOP) --branch $(SIM_CHECK_BRANCH) \
	  --out $(SIM_BAD_DIR) $(SIM_CHECK_CELLS)

# $(call expect_failure,NAME,CHECK,PATTERN): the check must fail, and its
# report must hold a line matching PATTERN
expect_failure = echo "bad input: $(1)"; \
  if ( $(2) ) > $(SIM_BAD_DIR)/$(1).out 2>&1; then \
    echo "bad input: $(1) passed, the check did not see the fault"; exit 1; \
  fi; \
  if ! grep -E -q '$(3)' $(SIM_BAD_DIR)/$(1)/report.txt; then \
    echo "bad input: $(1) failed without a line matching '$(3)'"; tail -5 $(SIM_BAD_DIR)/$(1).out; exit 1; \
  fi; \
  grep -E '$(3)' $(SIM_BAD_DIR)/$(1)/report.txt | grep -v '^FAIL' | head -2; \
  grep '^FAIL' $(SIM_BAD_DIR)/$(1)/report.txt

test-checks-sim: $(SIM_BAD_NETLISTS)
	@$(call expect_failure,swap,$(call scan_shift_check,$(SIM_BAD_DIR)/swap,$(SIM_CHECK_TOP),\
	  $(SIM_BAD_DIR)/swap/fde_branch.v),registers on no chain)
	@$(call expect_failure,cut,$(call scan_shift_check,$(SIM_BAD_DIR)/cut,$(SIM_BAD_DIR)/cut/fde_top.v,\
	  $(SIM_CHECK_BRANCH)),chain 30: reaches constant)
	@$(call expect_failure,enable,$(call scan_shift_check,$(SIM_BAD_DIR)/enable,$(SIM_CHECK_TOP),\
	  $(SIM_BAD_DIR)/enable/fde_branch.v),SCAN chain 2: )
	@$(call expect_failure,reset,$(call four_state_check,$(SIM_BAD_DIR)/reset,$(SIM_BAD_DIR)/reset/fde_top.v,\
	  $(SIM_CHECK_BRANCH)),FOURSTATE out_valid unknown)
	@echo "bad input: every check failed on its bad input"
