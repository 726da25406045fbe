# ===========================================================================
# power.mk  Idle share and full-load target of the standard cells, routed netlists
# ===========================================================================

# Included after flow/layout.mk and tests/gatelevel/gatelevel.mk, whose
# routed results, kit folders and simulation models it uses
.PHONY: check-idle-power test-checks-power

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

POWER_DIR       := $(BUILD)/checks/power
POWER_LIMIT     := 0.15
POWER_MIN_SHARE := 0.95

# Full load may draw at most 2% more than release 1.2's standard cells,
# 65.801 mW by this check (README, targets of release 1.3)
POWER_FULL_REFERENCE_MW := 65.801
POWER_FULL_MARGIN       := 0.02

POWER_MODELS    := $(GATELEVEL_MODELS.ihp)
POWER_NETLISTS  := $(BRANCH_FINAL).v $(TOP_FINAL).v
POWER_SPEFS     := $(BRANCH_FINAL).spef $(TOP_FINAL).spef
POWER_BENCH     := tests/tb/fde_top_tb.sv checks/power/fde_power_top.sv
POWER_SCOPE     := fde_power_top/bench/dut
POWER_SDC       := constraints/fde_top.func.sdc
POWER_SCRIPTS   := checks/power/power.tcl tools/checks_power_tools.mk flow/kit.tcl flow/constraints.tcl \
  $(POWER_SDC) constraints/fde_top.crossings.sdc

include tools/checks_power_tools.mk

# Both windows last two block periods of 4,608 core cycles. The workload
# window starts with blocks flowing, after block 4 is out. The idle window
# starts once the bench has cleared the enable, block 1 has finished and
# the pilot is disarmed, and ends before the bench sets the enable again.
POWER_CYCLES         := 9216
power_test.workload  := workload
power_state.workload := workload
power_first.workload := 27648
power_test.idle      := idle
power_state.idle     := idle
power_first.idle     := 14400

# The bad idle run holds scan_en high over the window, which opens every
# clock gate through its test enable
power_test.idle_scan_en  := idle
power_state.idle_scan_en := idle
power_first.idle_scan_en := 14400
power_extra.idle_scan_en := +power_hold_scan_en=1

# The bench's core clock runs at half periods of 3,617 ps from 400 ps, so
# cycle N begins at 4,017 + 7,234 (N - 1) ps. The window starts in the
# middle of the low phase that follows, which the wrapper checks.
power_start_ps = $(shell echo $$(( 7234 * $(power_first.$(1)) + 2208 )))

power_plusargs = +test=$(power_test.$(1)) +power_state=$(power_state.$(1)) \
  +power_first_cycle=$(power_first.$(1)) +power_cycles=$(POWER_CYCLES) \
  +power_start_ps=$(call power_start_ps,$(1)) +power_dump=$(POWER_DIR)/$(1)/activity.vcd $(power_extra.$(1))

# ---------------------------------------------------------------------------
# Bench run with the activity dump of its window
# ---------------------------------------------------------------------------

# $(1) run. The settings stamp changes with the content of the bench, the
# run's settings and the routed netlists and parasitics, so that a new
# layout runs the bench and the analysis again. The routed files are
# order-only, so the check never asks the layout stages to run.
define power_sim_rules
$(POWER_DIR)/$(1)/settings.sha: FORCE
	@$$(call content_stamp,$$@,$(POWER_BENCH) $(wildcard tests/cases/$(power_test.$(1)).*.hex) \
	  tools/checks_power_tools.mk $(POWER_NETLISTS) $(POWER_SPEFS),$$(call power_sim,$$(call power_plusargs,$(1)),-))

$(POWER_DIR)/$(1)/window.txt: $(POWER_DIR)/$(1)/settings.sha | $(POWER_NETLISTS)
	@rm -f $(POWER_DIR)/$(1)/activity.vcd $(POWER_DIR)/$(1)/activity.vcd.gz $$@
	@mkdir -p $(POWER_DIR)/$(1)
	@echo "power: $(1) run, $(POWER_CYCLES) core cycles from cycle $(power_first.$(1))"
	@start=$$$$(date +%s); \
	  $$(call power_sim,$$(call power_plusargs,$(1)),$(POWER_DIR)/$(1)/sim.log); \
	  status=$$$$?; \
	  echo "power: $(1) run ended with exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	  grep -E '^POWER' $(POWER_DIR)/$(1)/sim.log; \
	  test $$$$status -eq 0
	@grep -q '^POWER WINDOW .* OK$$$$' $(POWER_DIR)/$(1)/sim.log || \
	  { echo "power: $(1) run gave no valid window, see $(POWER_DIR)/$(1)/sim.log"; exit 1; }
	@test -s $(POWER_DIR)/$(1)/activity.vcd || { echo "power: $(1) run wrote no activity"; exit 1; }
	@ls -s --block-size=M $(POWER_DIR)/$(1)/activity.vcd
	@gzip -1 $(POWER_DIR)/$(1)/activity.vcd
	@grep '^POWER WINDOW' $(POWER_DIR)/$(1)/sim.log > $$@
endef

$(foreach run,workload idle idle_scan_en,$(eval $(call power_sim_rules,$(run))))

# ---------------------------------------------------------------------------
# Power of each window in the layout tool
# ---------------------------------------------------------------------------

# $(1) result folder, $(2) run whose window and activity it reads,
# $(3) activity file
power_env = LEVEL=fde_top LAYOUT_DIR=$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
  SDC=$(POWER_SDC) POWER_OUT=$(1) POWER_NETLISTS="$(POWER_NETLISTS)" \
  POWER_TOP_SPEF=$(TOP_FINAL).spef POWER_BRANCH_SPEF=$(BRANCH_FINAL).spef \
  POWER_WINDOW=$(POWER_DIR)/$(2)/window.txt POWER_ACTIVITY=$(3) POWER_SCOPE=$(POWER_SCOPE)

# $(1) result folder, $(2) run, $(3) activity file
define power_layout_step
	@mkdir -p $(1)
	@echo "power: $(notdir $(1)) activity on the routed design"
	@start=$$(date +%s); \
	  $(call power_env,$(1),$(2),$(3)) $(call power_layout,$(1)/power.log,checks/power/power.tcl) > /dev/null 2>&1; \
	  status=$$?; \
	  echo "power: layout tool ended with exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 || { tail -5 $(1)/power.log; exit 1; }
	@gzip -1 -f $(1)/cells_typ.json $(1)/cells.tsv
endef

$(POWER_DIR)/%/groups_typ.json: $(POWER_DIR)/%/window.txt $(POWER_SCRIPTS) | $(POWER_NETLISTS) $(POWER_SPEFS)
	$(call power_layout_step,$(POWER_DIR)/$*,$*,$(POWER_DIR)/$*/activity.vcd.gz)

# ---------------------------------------------------------------------------
# The check
# ---------------------------------------------------------------------------

# $(1) idle result, $(2) full-load result, $(3) report
power_judge = python3 checks/power/power_check.py --idle $(1) --full $(2) --limit $(POWER_LIMIT) \
  --min-share $(POWER_MIN_SHARE) --full-reference $(POWER_FULL_REFERENCE_MW) --full-margin $(POWER_FULL_MARGIN) \
  --report $(3)

check-idle-power: $(POWER_DIR)/idle/groups_typ.json $(POWER_DIR)/workload/groups_typ.json \
    checks/power/power_check.py
	@$(call power_judge,$(POWER_DIR)/idle,$(POWER_DIR)/workload,$(POWER_DIR)/report.txt)

# ---------------------------------------------------------------------------
# The check on bad inputs
# ---------------------------------------------------------------------------

# Each bad input must make the check fail with its own message: clock
# gates held open in idle, full load's activity given as idle, an activity
# file whose names match nothing under the bench scope, one without the
# bench scope, which stops the layout tool and leaves no result, and a
# copy of the full-load result whose standard cells draw 3% more than the
# target allows
POWER_TEST_DIR := $(POWER_DIR)/bad

# $(1) name, $(2) idle result, $(3) message that the failing check prints,
# $(4) full-load result, the workload run's if empty
define power_bad_input
	@if $(call power_judge,$(2),$(or $(4),$(POWER_DIR)/workload),$(POWER_TEST_DIR)/$(1).txt) > /dev/null; then \
	  echo "test-checks-power: $(1) passed the check"; exit 1; fi
	@grep -E '$(3)' $(POWER_TEST_DIR)/$(1).txt || \
	  { echo "test-checks-power: $(1) failed without the expected message"; tail -3 $(POWER_TEST_DIR)/$(1).txt; exit 1; }
	@echo "test-checks-power: $(1) fails the check as expected"
endef

$(POWER_TEST_DIR)/%/activity.vcd.gz: $(POWER_DIR)/idle/window.txt checks/power/bad_activity.py
	@rm -rf $(dir $@)
	@mkdir -p $(dir $@)
	@python3 checks/power/bad_activity.py --fault $* $(POWER_DIR)/idle/activity.vcd.gz $@
	@cp $(POWER_DIR)/idle/window.txt $(dir $@)

$(POWER_TEST_DIR)/names/groups_typ.json: $(POWER_TEST_DIR)/names/activity.vcd.gz $(POWER_SCRIPTS) \
    | $(POWER_NETLISTS) $(POWER_SPEFS)
	$(call power_layout_step,$(POWER_TEST_DIR)/names,idle,$(POWER_TEST_DIR)/names/activity.vcd.gz)

# The layout tool must stop at the activity file, after the parasitics,
# so its exit is kept, not judged
$(POWER_TEST_DIR)/scope/exit.txt: $(POWER_TEST_DIR)/scope/activity.vcd.gz $(POWER_SCRIPTS) \
    | $(POWER_NETLISTS) $(POWER_SPEFS)
	@rm -f $(POWER_TEST_DIR)/scope/*.json $(POWER_TEST_DIR)/scope/annotation.txt
	@$(call power_env,$(POWER_TEST_DIR)/scope,idle,$(POWER_TEST_DIR)/scope/activity.vcd.gz) \
	  $(call power_layout,$(POWER_TEST_DIR)/scope/power.log,checks/power/power.tcl) > /dev/null 2>&1; \
	  echo $$? > $@

# The factor takes the workload's full load to 3% over the target
power_over_target = $(shell python3 -c "import json; g = json.load(open('$(POWER_DIR)/workload/groups_typ.json')); \
  print('%.6f' % (1.03 * $(POWER_FULL_REFERENCE_MW) * (1 + $(POWER_FULL_MARGIN)) / \
  (1e3 * sum(g[k]['total'] for k in ('Clock', 'Sequential', 'Combinational')))))")

test-checks-power: $(POWER_DIR)/idle/groups_typ.json $(POWER_DIR)/workload/groups_typ.json \
    $(POWER_DIR)/idle_scan_en/groups_typ.json $(POWER_TEST_DIR)/names/groups_typ.json \
    $(POWER_TEST_DIR)/scope/exit.txt checks/power/power_check.py checks/power/bad_result.py
	@mkdir -p $(POWER_TEST_DIR)
	@rm -rf $(POWER_TEST_DIR)/over_target
	@python3 checks/power/bad_result.py --factor $(power_over_target) $(POWER_DIR)/workload $(POWER_TEST_DIR)/over_target
	$(call power_bad_input,full_over_target,$(POWER_DIR)/idle,^FAIL .*full-load standard-cell power .* above the target,$(POWER_TEST_DIR)/over_target)
	$(call power_bad_input,scan_en_held,$(POWER_DIR)/idle_scan_en,^FAIL .*above the limit of 15)
	$(call power_bad_input,full_as_idle,$(POWER_DIR)/workload,^FAIL .*above the limit of 15)
	$(call power_bad_input,names_unmatched,$(POWER_TEST_DIR)/names,^FAIL .*pins annotated)
	@test "$$(cat $(POWER_TEST_DIR)/scope/exit.txt)" != 0 || \
	  { echo "test-checks-power: the layout tool took an activity file without the bench scope"; exit 1; }
	@test -s $(POWER_TEST_DIR)/scope/parasitics.txt || \
	  { echo "test-checks-power: the layout tool stopped before it read the activity file"; exit 1; }
	$(call power_bad_input,scope_missing,$(POWER_TEST_DIR)/scope,^FAIL .*annotation.txt is missing)
