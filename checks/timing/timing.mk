# ===========================================================================
# timing.mk  Static checks of the routed die across the hierarchy
# ===========================================================================

include tools/checks_timing_tools.mk

.PHONY: check-flat-timing check-clock-tree check-clock-slew check-utilization check-gated-share \
  checks-timing extraction-timing test-checks-timing

# ---------------------------------------------------------------------------
# Inputs and limits
# ---------------------------------------------------------------------------

TIMING_DIR               := $(BUILD)/checks/timing
TIMING_BAD               := $(TIMING_DIR)/bad
TIMING_TOP_NETLIST       := $(TOP_FINAL).v
TIMING_BRANCH_NETLIST    := $(BRANCH_FINAL).v
TIMING_BRANCH_EXCEPTIONS := constraints/fde_branch.crossings.sdc
TIMING_SDC.func          := constraints/fde_top.func.sdc
TIMING_SDC.shift         := constraints/fde_top.shift.sdc
TIMING_FLOORPLANS        := $(LAYOUT_BUILD)/fde_branch/layout/floorplan.odb $(LAYOUT_BUILD)/fde_top/layout/floorplan.odb
TIMING_FINALS            := $(BRANCH_FINAL).odb $(TOP_FINAL).odb

# Sessions as corner.mode
TIMING_FLAT_SESSIONS     := slow.func slow.shift fast.func fast.shift
TIMING_TREE_SESSIONS     := slow.func slow.shift typ.func typ.shift fast.func fast.shift
TIMING_SLEW_SESSIONS     := $(TIMING_TREE_SESSIONS)

# Capacitance of each corner over the nominal extraction, maximum at slow
# and minimum at fast, as sign-off extracts its corners
TIMING_RC_DIR            := $(TIMING_DIR)/parasitics
TIMING_RC_SCALES         := slow 1.12 typ 1.00 fast 0.88
TIMING_RC_CORNERS        := slow typ fast

# The specification's limits and the floorplan's tolerances
CLOCK_INSERTION_LIMIT        := 5.1
CLOCK_SKEW_LIMIT             := 0.6
GATED_SHARE_LIMIT            := 90
UTILIZATION_TARGET           := 52
UTILIZATION_TOLERANCE        := 0.5
UTILIZATION_ASPECT           := 1.5
UTILIZATION_ASPECT_TOLERANCE := 0.01

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

timing_session_corner = $(basename $(1))
timing_session_mode   = $(subst .,,$(suffix $(1)))

# A session that fails leaves no result, and the report then fails the
# check with the log's error

# $(call timing_flat_session,DIR,CORNER,MODE,SDC,BRANCH_NETLIST,BRANCH_SPEF,SCRIPT,NAME)
timing_flat_session = $(call timing_flat_session_run,$(strip $(1)),$(strip $(2)),$(strip $(3)),$(strip $(4)),$(strip $(5)),$(strip \
  $(6)),$(strip $(7)),$(strip $(8)))
timing_flat_session_run = rm -f $(1)/$(8)_$(2)_$(3).result; \
  $(call layout_env,fde_top) LAYOUT_DIR=$(1) SDC=$(4) TIMING_CORNER=$(2) TIMING_MODE=$(3) \
  BRANCH_EXCEPTIONS=$(TIMING_BRANCH_EXCEPTIONS) TOP_NETLIST=$(TIMING_TOP_NETLIST) TOP_SPEF=$(call timing_spef,fde_top,$(2)) \
  BRANCH_NETLIST=$(5) BRANCH_SPEF=$(6) TIMING_RESULT=$(1)/$(8)_$(2)_$(3).result \
  TIMING_PATHS=$(1)/$(8)_$(2)_$(3)_paths.rpt TIMING_SINKS=$(1)/$(8)_$(2)_$(3)_sinks.csv \
  TIMING_SLEWS=$(1)/$(8)_$(2)_$(3).slews \
  $(call timing_check_run,$(1)/$(8)_$(2)_$(3).log,$(7)) > /dev/null 2>&1 || \
  { echo "$(8): session $(2) $(3) stopped:"; grep -h -A1 '^Error' $(1)/$(8)_$(2)_$(3).log; true; }

# $(call timing_flat_sessions,DIR,SESSIONS,SCRIPT,NAME): the sessions on the
# routed netlists, each with its mode's SDC and its corner's parasitics
timing_flat_sessions = $(foreach session,$(2),$(call timing_flat_session,$(1),$(call timing_session_corner,$(session)),\
  $(call timing_session_mode,$(session)),$(TIMING_SDC.$(call timing_session_mode,$(session))),$(TIMING_BRANCH_NETLIST),\
  $(call timing_spef,fde_branch,$(call timing_session_corner,$(session))),$(3),$(4));)

# $(call timing_database_session,DIR,LEVEL,DATABASE,SCRIPT,RESULT,ENVIRONMENT)
timing_database_session = $(call timing_database_session_run,$(strip $(1)),$(strip $(2)),$(strip $(3)),$(strip $(4)),$(strip \
  $(5)),$(strip $(6)))
timing_database_session_run = rm -f $(5); \
  $(call layout_env,$(2)) LAYOUT_DIR=$(1) CHECK_DB=$(3) CHECK_RESULT=$(5) $(6) \
  $(call timing_check_run,$(basename $(5)).log,$(4)) > /dev/null 2>&1 || \
  { echo "session on $(3) stopped:"; grep -h -A1 '^Error' $(basename $(5)).log; true; }

# Results of a list of sessions
timing_flat_results = $(foreach session,$(2),$(1)/flat_$(call timing_session_corner,$(session))_$(call timing_session_mode,$(session)).result)
timing_tree_results = $(foreach session,$(2),$(1)/tree_$(call timing_session_corner,$(session))_$(call timing_session_mode,$(session)).result)
timing_slew_results = $(foreach session,$(2),$(1)/slew_$(call timing_session_corner,$(session))_$(call timing_session_mode,$(session)).result)

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

# $(call timing_spef,LEVEL,CORNER)
timing_spef  = $(TIMING_RC_DIR)/$(1)_$(2).spef
TIMING_SPEFS := $(foreach level,fde_branch fde_top,$(foreach corner,$(TIMING_RC_CORNERS),$(call timing_spef,$(level),$(corner))))

# Each level's final database at every corner. The hash is rewritten only
# when the database, the scripts, the rules or the scales change in content,
# and the extraction runs again only then.
define timing_extraction
$(TIMING_RC_DIR)/$(1).hash: FORCE | $(LAYOUT_BUILD)/$(1)/layout/final.odb
	@mkdir -p $(TIMING_RC_DIR)
	@$$(call layout_hash,$$@,checks/timing/extraction.tcl flow/kit.tcl $(LAYOUT_BUILD)/$(1)/layout/final.odb \
	  $(PLATFORM_DIR)/IHP_rcx_patterns.rules $(PLATFORM_DIR)/lef/sg13g2_tech.lef,$(1) $(TIMING_RC_SCALES))

$(foreach corner,$(TIMING_RC_CORNERS),$(call timing_spef,$(1),$(corner))) &: $(TIMING_RC_DIR)/$(1).hash
	@echo "extraction: $(1) at $(TIMING_RC_CORNERS)"
	@$$(call layout_env,$(1)) LAYOUT_DIR=$(TIMING_RC_DIR) CHECK_DB=$(LAYOUT_BUILD)/$(1)/layout/final.odb \
	  EXTRACTION_DIR=$(TIMING_RC_DIR) EXTRACTION_SCALES="$(TIMING_RC_SCALES)" \
	  $$(call timing_check_run,$(TIMING_RC_DIR)/$(1).log,checks/timing/extraction.tcl) > /dev/null 2>&1 || \
	  { echo "extraction of $(1) stopped:"; grep -h -A1 '^Error' $(TIMING_RC_DIR)/$(1).log; exit 1; }
endef
$(foreach level,fde_branch fde_top,$(eval $(call timing_extraction,$(level))))

extraction-timing: $(TIMING_SPEFS)

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

# The top's SDC of each mode at the slow and fast corners, with the
# branch's internal exceptions in each instance. The routed results are
# order-only prerequisites, so their dates start no layout stage.
check-flat-timing: $(TIMING_SPEFS) | $(TIMING_FINALS)
	@mkdir -p $(TIMING_DIR)
	@$(call timing_flat_sessions,$(TIMING_DIR),$(TIMING_FLAT_SESSIONS),checks/timing/flat_timing.tcl,flat)
	@$(TCLSH) checks/timing/report.tcl flat-timing $(TIMING_DIR)/flat_timing.rpt \
	  $(call timing_flat_results,$(TIMING_DIR),$(TIMING_FLAT_SESSIONS))

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Arrival at every sink at three corners in both modes; insertion and skew
# of clk_core are judged at the slow corner in the functional mode
check-clock-tree: $(TIMING_SPEFS) | $(TIMING_FINALS)
	@mkdir -p $(TIMING_DIR)
	@$(call timing_flat_sessions,$(TIMING_DIR),$(TIMING_TREE_SESSIONS),checks/timing/clock_tree.tcl,tree)
	@$(TCLSH) checks/timing/report.tcl clock-tree $(TIMING_DIR)/clock_tree.rpt \
	  $(CLOCK_INSERTION_LIMIT) $(CLOCK_SKEW_LIMIT) \
	  $(call timing_tree_results,$(TIMING_DIR),$(TIMING_TREE_SESSIONS))

# ---------------------------------------------------------------------------
# Clock slew
# ---------------------------------------------------------------------------

# Every input on the clock network at three corners in both modes, against
# the clock-path transition limit that the mode's SDC sets
check-clock-slew: $(TIMING_SPEFS) | $(TIMING_FINALS)
	@mkdir -p $(TIMING_DIR)
	@$(call timing_flat_sessions,$(TIMING_DIR),$(TIMING_SLEW_SESSIONS),checks/timing/clock_slew.tcl,slew)
	@$(TCLSH) checks/timing/report.tcl clock-slew $(TIMING_DIR)/clock_slew.rpt \
	  $(call timing_slew_results,$(TIMING_DIR),$(TIMING_SLEW_SESSIONS))

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

# $(call timing_utilization_sessions,DIR,BRANCH_FLOORPLAN)
timing_utilization_sessions = \
  $(call timing_database_session,$(1),fde_branch,$(2),checks/timing/utilization.tcl,$(1)/utilization_branch_start.result,CHECK_STAGE=floorplan); \
  $(call timing_database_session,$(1),fde_branch,$(BRANCH_FINAL).odb,checks/timing/utilization.tcl,$(1)/utilization_branch_final.result,CHECK_STAGE=final); \
  $(call timing_database_session,$(1),fde_top,$(LAYOUT_BUILD)/fde_top/layout/floorplan.odb,checks/timing/utilization.tcl,$(1)/utilization_top_start.result,CHECK_STAGE=floorplan); \
  $(call timing_database_session,$(1),fde_top,$(TOP_FINAL).odb,checks/timing/utilization.tcl,$(1)/utilization_top_final.result,CHECK_STAGE=final)
timing_utilization_report = $(TCLSH) checks/timing/report.tcl utilization $(1)/utilization.rpt \
  $(UTILIZATION_TARGET) $(UTILIZATION_TOLERANCE) $(UTILIZATION_ASPECT) $(UTILIZATION_ASPECT_TOLERANCE) \
  $(foreach name,branch_start branch_final top_start top_final,$(1)/utilization_$(name).result)

check-utilization: | $(TIMING_FLOORPLANS) $(TIMING_FINALS)
	@mkdir -p $(TIMING_DIR)
	@$(call timing_utilization_sessions,$(TIMING_DIR),$(LAYOUT_BUILD)/fde_branch/layout/floorplan.odb)
	@$(call timing_utilization_report,$(TIMING_DIR))

# ---------------------------------------------------------------------------
# Gated share
# ---------------------------------------------------------------------------

# $(call timing_gated_sessions,DIR,BRANCH_DATABASE)
timing_gated_sessions = \
  $(call timing_database_session,$(1),fde_branch,$(2),checks/timing/gated_share.tcl,$(1)/gated_branch.result,CHECK_CLOCK=clk_core); \
  $(call timing_database_session,$(1),fde_top,$(TOP_FINAL).odb,checks/timing/gated_share.tcl,$(1)/gated_top.result,CHECK_CLOCK=clk_core)
timing_gated_report = $(TCLSH) checks/timing/report.tcl gated-share $(1)/gated_share.rpt $(GATED_SHARE_LIMIT) \
  $(1)/gated_branch.result $(1)/gated_top.result

check-gated-share: | $(TIMING_FINALS)
	@mkdir -p $(TIMING_DIR)
	@$(call timing_gated_sessions,$(TIMING_DIR),$(BRANCH_FINAL).odb)
	@$(call timing_gated_report,$(TIMING_DIR))

checks-timing: check-flat-timing check-clock-tree check-clock-slew check-utilization check-gated-share

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

# $(call timing_bad_input,FAULT,OUTPUT,ENVIRONMENT): one faulty copy in build/
timing_bad_input = $(call timing_bad_input_run,$(strip $(1)),$(strip $(2)),$(3))
timing_bad_input_run = $(call layout_env,fde_branch) LAYOUT_DIR=$(TIMING_BAD) BAD_INPUT=$(1) BAD_OUTPUT=$(2) $(3) \
  $(call timing_check_run,$(TIMING_BAD)/make_$(1).log,checks/timing/bad_inputs.tcl) > /dev/null 2>&1 || \
  { echo "test-checks-timing: the bad input $(1) could not be made"; grep -h -A1 '^Error' $(TIMING_BAD)/make_$(1).log; exit 1; }

# $(call timing_expect_failure,CHECK,REPORT,MESSAGE,COMMAND): the check must fail
# with its message
timing_expect_failure = if $(4) > /dev/null; then \
    echo "test-checks-timing: $(1) passed its bad input"; exit 1; fi; \
  tail -1 $(2) | grep -q '$(3)' || \
    { echo "test-checks-timing: $(1) failed without '$(3)':"; tail -1 $(2); exit 1; }; \
  echo "test-checks-timing: $(1) fails: $$(tail -1 $(2))"

# Each check runs on a faulty copy: a 5 ns core clock and delay cells on
# the bin memory's BIST clock for flat timing, delay cells on one branch
# flop's clock for the clock tree, the branch's heaviest clock net on the
# weakest cell and an SDC without the clock-path limit for the clock slew,
# a branch floorplan whose core lost 20 rows for utilization, and the
# branch's largest clock gate bypassed for the share
test-checks-timing: $(TIMING_SPEFS) | $(TIMING_FLOORPLANS) $(TIMING_FINALS)
	@mkdir -p $(TIMING_BAD)
	@$(call timing_bad_input,tight_period,$(TIMING_BAD)/fde_top.tight.sdc,SDC=$(TIMING_SDC.func))
	@$(call timing_bad_input,no_slew_limit,$(TIMING_BAD)/fde_top.unlimited.sdc,SDC=$(TIMING_SDC.func))
	@$(call timing_bad_input,delayed_flop,$(TIMING_BAD)/fde_branch_delayed,\
	  BRANCH_NETLIST=$(TIMING_BRANCH_NETLIST) BRANCH_SPEF=$(call timing_spef,fde_branch,slow))
	@$(call timing_bad_input,delayed_test_clock,$(TIMING_BAD)/fde_branch_test_clock,\
	  BRANCH_NETLIST=$(TIMING_BRANCH_NETLIST) BRANCH_SPEF=$(call timing_spef,fde_branch,slow))
	@$(call timing_bad_input,weak_clock_driver,$(TIMING_BAD)/fde_branch_weak_clock,\
	  BRANCH_NETLIST=$(TIMING_BRANCH_NETLIST) BRANCH_SPEF=$(call timing_spef,fde_branch,slow))
	@$(call timing_bad_input,bypassed_gate,$(TIMING_BAD)/fde_branch_bypassed.odb,BAD_SOURCE=$(BRANCH_FINAL).odb)
	@$(call timing_bad_input,smaller_core,$(TIMING_BAD)/fde_branch_core.odb,\
	  BAD_SOURCE=$(LAYOUT_BUILD)/fde_branch/layout/floorplan.odb)

	@mkdir -p $(TIMING_BAD)/period
	@$(call timing_flat_session,$(TIMING_BAD)/period,slow,func,$(TIMING_BAD)/fde_top.tight.sdc,\
	  $(TIMING_BRANCH_NETLIST),$(call timing_spef,fde_branch,slow),checks/timing/flat_timing.tcl,flat)
	@$(call timing_expect_failure,flat-timing,$(TIMING_BAD)/period/flat_timing.rpt,^FAIL flat-timing: negative slack,\
	  $(TCLSH) checks/timing/report.tcl flat-timing $(TIMING_BAD)/period/flat_timing.rpt \
	  $(call timing_flat_results,$(TIMING_BAD)/period,slow.func))

	@mkdir -p $(TIMING_BAD)/compare
	@$(call timing_flat_session,$(TIMING_BAD)/compare,slow,func,$(TIMING_SDC.func),\
	  $(TIMING_BAD)/fde_branch_test_clock.v,$(TIMING_BAD)/fde_branch_test_clock.spef,checks/timing/flat_timing.tcl,flat)
	@$(call timing_expect_failure,flat-timing,$(TIMING_BAD)/compare/flat_timing.rpt,^FAIL flat-timing: .*memory test compare setup -[0-9.]* ns at u_branch[0-3]/u_bin_mem,\
	  $(TCLSH) checks/timing/report.tcl flat-timing $(TIMING_BAD)/compare/flat_timing.rpt \
	  $(call timing_flat_results,$(TIMING_BAD)/compare,slow.func))

	@mkdir -p $(TIMING_BAD)/skew
	@$(call timing_flat_session,$(TIMING_BAD)/skew,slow,func,$(TIMING_SDC.func),\
	  $(TIMING_BAD)/fde_branch_delayed.v,$(TIMING_BAD)/fde_branch_delayed.spef,checks/timing/clock_tree.tcl,tree)
	@$(call timing_expect_failure,clock-tree,$(TIMING_BAD)/skew/clock_tree.rpt,^FAIL clock-tree: .*clk_core skew,\
	  $(TCLSH) checks/timing/report.tcl clock-tree $(TIMING_BAD)/skew/clock_tree.rpt \
	  $(CLOCK_INSERTION_LIMIT) $(CLOCK_SKEW_LIMIT) \
	  $(call timing_tree_results,$(TIMING_BAD)/skew,slow.func))

	@mkdir -p $(TIMING_BAD)/slew
	@$(call timing_flat_session,$(TIMING_BAD)/slew,slow,func,$(TIMING_SDC.func),\
	  $(TIMING_BAD)/fde_branch_weak_clock.v,$(TIMING_BAD)/fde_branch_weak_clock.spef,checks/timing/clock_slew.tcl,slew)
	@$(call timing_expect_failure,clock-slew,$(TIMING_BAD)/slew/clock_slew.rpt,^FAIL clock-slew: .*over the [0-9.]* ns limit,\
	  $(TCLSH) checks/timing/report.tcl clock-slew $(TIMING_BAD)/slew/clock_slew.rpt \
	  $(call timing_slew_results,$(TIMING_BAD)/slew,slow.func))

	@mkdir -p $(TIMING_BAD)/unlimited
	@$(call timing_flat_session,$(TIMING_BAD)/unlimited,slow,func,$(TIMING_BAD)/fde_top.unlimited.sdc,\
	  $(TIMING_BRANCH_NETLIST),$(call timing_spef,fde_branch,slow),checks/timing/clock_slew.tcl,slew)
	@$(call timing_expect_failure,clock-slew,$(TIMING_BAD)/unlimited/clock_slew.rpt,^FAIL clock-slew: .*no clock-path transition limit,\
	  $(TCLSH) checks/timing/report.tcl clock-slew $(TIMING_BAD)/unlimited/clock_slew.rpt \
	  $(call timing_slew_results,$(TIMING_BAD)/unlimited,slow.func))

	@mkdir -p $(TIMING_BAD)/core
	@$(call timing_utilization_sessions,$(TIMING_BAD)/core,$(TIMING_BAD)/fde_branch_core.odb)
	@$(call timing_expect_failure,utilization,$(TIMING_BAD)/core/utilization.rpt,^FAIL utilization: fde_branch starting,\
	  $(call timing_utilization_report,$(TIMING_BAD)/core))

	@mkdir -p $(TIMING_BAD)/gate
	@$(call timing_gated_sessions,$(TIMING_BAD)/gate,$(TIMING_BAD)/fde_branch_bypassed.odb)
	@$(call timing_expect_failure,gated-share,$(TIMING_BAD)/gate/gated_share.rpt,^FAIL gated-share,\
	  $(call timing_gated_report,$(TIMING_BAD)/gate))
