# ===========================================================================
# spares.mk  Spare cells and revision ties of both routed levels
# ===========================================================================

# Included after flow/layout.mk, whose routed results and layout command
# it uses
.PHONY: check-spares test-check-spares

SPARES_DIR := $(BUILD)/checks/spares
SPARES_BAD := $(SPARES_DIR)/bad

# $(call spares_session,LEVEL,DATABASE,RESULT[,TAKEN]): one level's
# session. The placement stage's plan and the patch stage's list of taken
# spares lie beside the level's layout. A session that stops leaves no
# result, and the report then fails the check.
spares_session = rm -f $(3); \
  $(call layout_env,$(1)) CHECK_DB=$(2) CHECK_PLAN=$(LAYOUT_BUILD)/$(1)/layout/spares.plan \
  CHECK_TAKEN=$(or $(4),$(LAYOUT_BUILD)/$(1)/layout/patch.spares) \
  CHECK_RESULT=$(3) CHECK_LISTING=$(basename $(3)).tsv \
  $(call layout_run,$(basename $(3)).log,checks/spares/spares.tcl) > /dev/null 2>&1 || \
  { echo "spares: session on $(2) stopped:"; grep -h -A1 '^Error' $(basename $(3)).log; true; }

# $(call spares_report,REPORT,RESULTS)
spares_report = $(TCLSH) checks/spares/report.tcl $(1) $(2)

# ---------------------------------------------------------------------------
# The check
# ---------------------------------------------------------------------------

# Every spare and revision tie of the final databases. The routed results
# are order-only prerequisites, so their dates start no layout stage.
check-spares: | $(BRANCH_FINAL).odb $(TOP_FINAL).odb
	@mkdir -p $(SPARES_DIR)
	@$(call spares_session,fde_branch,$(BRANCH_FINAL).odb,$(SPARES_DIR)/fde_branch.result)
	@$(call spares_session,fde_top,$(TOP_FINAL).odb,$(SPARES_DIR)/fde_top.result)
	@$(call spares_report,$(SPARES_DIR)/report.txt,$(SPARES_DIR)/fde_branch.result $(SPARES_DIR)/fde_top.result)

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

# The routed branch passes as built, and each faulty copy of it fails with
# its message: a spare removed, a spare's output driving logic, a spare's
# input taken off its tie, a spare moved 100 um out of its cluster, and a
# spare listed as taken by the patch stage whose output is open

# $(call spares_bad_input,FAULT,MESSAGE)
define spares_bad_input
	@$(call layout_env,fde_branch) BAD_INPUT=$(1) BAD_SOURCE=$(BRANCH_FINAL).odb BAD_OUTPUT=$(SPARES_BAD)/$(1).odb \
	  $(call layout_run,$(SPARES_BAD)/make_$(1).log,checks/spares/bad_inputs.tcl) > /dev/null 2>&1 || \
	  { echo "test-check-spares: the bad input $(1) could not be made"; grep -h -A1 '^Error' $(SPARES_BAD)/make_$(1).log; exit 1; }
	@$(call spares_session,fde_branch,$(SPARES_BAD)/$(1).odb,$(SPARES_BAD)/$(1).result)
	@if $(call spares_report,$(SPARES_BAD)/$(1).txt,$(SPARES_BAD)/$(1).result) > /dev/null; then \
	  echo "test-check-spares: $(1) passed the check"; exit 1; fi
	@tail -1 $(SPARES_BAD)/$(1).txt | grep -q '$(2)' || \
	  { echo "test-check-spares: $(1) failed without '$(2)':"; tail -1 $(SPARES_BAD)/$(1).txt; exit 1; }
	@echo "test-check-spares: $(1) fails: $$(tail -1 $(SPARES_BAD)/$(1).txt)"
endef

test-check-spares: | $(BRANCH_FINAL).odb
	@mkdir -p $(SPARES_BAD)
	@$(call spares_session,fde_branch,$(BRANCH_FINAL).odb,$(SPARES_BAD)/built.result)
	@$(call spares_report,$(SPARES_BAD)/built.txt,$(SPARES_BAD)/built.result) > /dev/null || \
	  { echo "test-check-spares: the routed branch fails the check as built:"; tail -1 $(SPARES_BAD)/built.txt; exit 1; }
	@echo "test-check-spares: the routed branch passes: $$(tail -1 $(SPARES_BAD)/built.txt)"
	$(call spares_bad_input,removed_spare,^FAIL spares: .*spare_0_nand2 is missing)
	$(call spares_bad_input,connected_output,^FAIL spares: .*spare_0_inv/Y is connected to)
	$(call spares_bad_input,untied_input,^FAIL spares: .*spare_0_xor2/A is not tied)
	$(call spares_bad_input,moved_spare,^FAIL spares: .*spare_0_buf at .* is out of its cluster)
	@{ cat $(LAYOUT_BUILD)/fde_branch/layout/patch.spares; printf 'spare_0_nor2\tnothing\n'; } > $(SPARES_BAD)/open_taken.spares
	@$(call spares_session,fde_branch,$(BRANCH_FINAL).odb,$(SPARES_BAD)/open_taken.result,$(SPARES_BAD)/open_taken.spares)
	@if $(call spares_report,$(SPARES_BAD)/open_taken.txt,$(SPARES_BAD)/open_taken.result) > /dev/null; then \
	  echo "test-check-spares: open_taken passed the check"; exit 1; fi
	@tail -1 $(SPARES_BAD)/open_taken.txt | grep -q '^FAIL spares: .*taken spare spare_0_nor2/Y is open' || \
	  { echo "test-check-spares: open_taken failed without its message:"; tail -1 $(SPARES_BAD)/open_taken.txt; exit 1; }
	@echo "test-check-spares: open_taken fails: $$(tail -1 $(SPARES_BAD)/open_taken.txt)"
