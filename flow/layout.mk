# ===========================================================================
# layout.mk  Floorplan to placement stages of both levels
# ===========================================================================

include tools/layout_tools.mk

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

LAYOUT_BUILD       ?= $(BUILD)
LAYOUT_LEVELS      := fde_branch fde_top
PLATFORM_DIR       ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR           ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The layout starts from the base netlists, synthesized from the base RTL,
# and its patch stage carries the difference to this RTL (tools.mk)
fde_branch_NETLIST ?= $(LAYOUT_BUILD)/fde_branch/synth/base/fde_branch.v
fde_top_NETLIST    ?= $(LAYOUT_BUILD)/fde_top/synth/base/fde_top.v
fde_branch_SDC     ?= constraints/fde_branch.func.sdc
fde_top_SDC        ?= constraints/fde_top.func.sdc
BRANCH_VIEWS        := $(LAYOUT_BUILD)/fde_branch/views
BRANCH_PLACED_LEF   := $(BRANCH_VIEWS)/fde_branch.lef
BRANCH_PLACED_LIB   := $(BRANCH_VIEWS)/fde_branch_slow.lib
BRANCH_ROUTED_VIEWS := $(BRANCH_VIEWS)/routed
BRANCH_CORNERS      := slow typ fast
BRANCH_LEF          := $(BRANCH_ROUTED_VIEWS)/fde_branch.lef
BRANCH_LIBS         := $(foreach corner,$(BRANCH_CORNERS),$(BRANCH_ROUTED_VIEWS)/fde_branch_$(corner).lib)

# Views of the branch's base layout, before its patch stage, on which the
# top's stages up to its own patch stage are built
BRANCH_BASE_VIEWS   := $(BRANCH_VIEWS)/base
BRANCH_BASE_LEF     := $(BRANCH_BASE_VIEWS)/fde_branch.lef
BRANCH_BASE_LIBS    := $(foreach corner,$(BRANCH_CORNERS),$(BRANCH_BASE_VIEWS)/fde_branch_$(corner).lib)

# Scripts of each stage, the one run first; LEVEL becomes the level's name
layout_common            := flow/kit.tcl flow/constraints.tcl
layout_scripts.floorplan := flow/floorplan.tcl flow/floorplan_LEVEL.tcl flow/outline.tcl flow/tracks.tcl flow/clock_gates.tcl \
  flow/spares.tcl
layout_scripts.pdn       := flow/pdn.tcl flow/pdn_LEVEL.tcl flow/supply_check.tcl
layout_scripts.scan_swap := flow/scan_swap.tcl flow/scan_chains.tcl flow/supply_check.tcl
layout_scripts.gpl       := flow/global_place.tcl flow/layers.tcl flow/supply_check.tcl flow/stage_metrics.tcl
layout_scripts.stitched  := flow/scan_stitch.tcl flow/scan_chains.tcl flow/supply_check.tcl
layout_scripts.dpl       := flow/detail_place.tcl flow/revision_ties.tcl flow/spare_cells.tcl flow/spares.tcl flow/layers.tcl flow/supply_check.tcl \
  flow/stage_metrics.tcl
layout_scripts.cts       := flow/clock_tree.tcl flow/clock_balance.tcl flow/clock_drivers.tcl flow/layers.tcl flow/supply_check.tcl flow/stage_metrics.tcl
layout_scripts.grt       := flow/global_route.tcl flow/clock_drivers.tcl flow/layers.tcl flow/supply_check.tcl flow/stage_metrics.tcl
layout_scripts.route     := flow/detail_route.tcl flow/layers.tcl flow/supply_check.tcl
layout_scripts.eco       := flow/eco.tcl flow/layers.tcl flow/supply_check.tcl flow/corner_spef.tcl tools/eco_repair.tcl
layout_scripts.base      := flow/final.tcl flow/layers.tcl flow/supply_check.tcl flow/stage_metrics.tcl flow/corner_spef.tcl
layout_scripts.patch     := flow/patch.tcl flow/patch_LEVEL.tcl flow/layers.tcl flow/supply_check.tcl tools/patch_route.tcl
layout_scripts.final     := flow/final.tcl flow/layers.tcl flow/supply_check.tcl flow/stage_metrics.tcl flow/corner_spef.tcl

# Scripts of one level's stage alone
layout_extra.fde_top.grt := flow/global_route_fde_top.tcl flow/global_repair_fde_top.tcl

# The floorplan starts from the level's netlist; the top also places the
# routed branch from its abstract and its timing view of each corner, those
# of the branch's base layout. The top's patch and final stages time it
# with the views of the patched branch.
layout_needs.fde_branch := $(fde_branch_NETLIST)
layout_needs.fde_top    := $(fde_top_NETLIST) $(BRANCH_BASE_LEF) $(BRANCH_BASE_LIBS)
layout_patched_stages   := patch final
layout_inputs.fde_top.patch := $(BRANCH_LEF) $(BRANCH_LIBS) $(LAYOUT_BUILD)/fde_top/layout/patch_cone.tcl
layout_inputs.fde_top.final := $(BRANCH_LEF) $(BRANCH_LIBS)

# The top's patch stage gives the sequencer's arm registers the logic that
# synthesis gives them from this RTL, read from the synthesized netlist
PATCH_CONE_TARGETS := u_seq\.(armed_q|start_block_q\[\d+\]|flags_q\[1\])

$(LAYOUT_BUILD)/fde_top/layout/patch_cone.tcl: $(LAYOUT_BUILD)/fde_top/synth/fde_top.v \
    $(LAYOUT_BUILD)/fde_top/synth/base/fde_top.v scripts/patch_cone.py
	@mkdir -p $(dir $@)
	python3 scripts/patch_cone.py --netlist $(LAYOUT_BUILD)/fde_top/synth/fde_top.v \
	  --registers $(LAYOUT_BUILD)/fde_top/synth/registers.tsv \
	  --base-registers $(LAYOUT_BUILD)/fde_top/synth/base/registers.tsv \
	  --targets '$(PATCH_CONE_TARGETS)' --out $@

layout_env = LEVEL=$(1) LAYOUT_DIR=$(LAYOUT_BUILD)/$(1)/layout FLOW_DIR=flow \
  NETLIST=$($(1)_NETLIST) SDC=$($(1)_SDC) \
  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
  BRANCH_LEF=$(BRANCH_LEF) BRANCH_VIEW_DIR=$(BRANCH_ROUTED_VIEWS)

# $(call layout_stage_env,LEVEL,STAGE): a stage's session, with the base
# branch's views before the patch stage
layout_stage_env = $(call layout_env,$(1)) STAGE=$(2) \
  $(if $(filter $(layout_patched_stages),$(2)),,BRANCH_LEF=$(BRANCH_BASE_LEF) BRANCH_VIEW_DIR=$(BRANCH_BASE_VIEWS))

# A stage runs again only when the content of its inputs changes: its hash
# file is rewritten only then, and the previous stage is an order-only
# prerequisite whose DEF is part of the hash
layout_hash = { sha256sum $(2); echo "$(3)"; } | sha256sum > $(1).new; \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# $(1) level, $(2) stage, $(3) previous stage
define layout_stage
$(LAYOUT_BUILD)/$(1)/layout/$(2).hash: FORCE | $(if $(3),$(LAYOUT_BUILD)/$(1)/layout/$(3).odb,$(layout_needs.$(1))) \
    $(layout_inputs.$(1).$(2))
	@mkdir -p $(LAYOUT_BUILD)/$(1)/layout
	@$$(call layout_hash,$$@,$(layout_common) $(subst LEVEL,$(1),$(layout_scripts.$(2))) $(layout_needs.$(1)) \
	  $(layout_inputs.$(1).$(2)) $(layout_extra.$(1).$(2)) $($(1)_NETLIST) $($(1)_SDC) \
	  $(wildcard constraints/$(1).crossings.sdc) $(if $(3),$(LAYOUT_BUILD)/$(1)/layout/$(3).def),$(1) $(2))

$(LAYOUT_BUILD)/$(1)/layout/$(2).odb: $(LAYOUT_BUILD)/$(1)/layout/$(2).hash | $(if $(3),$(LAYOUT_BUILD)/$(1)/layout/$(3).odb)
	@echo "layout: $(1) $(2)"
	$$(call layout_stage_env,$(1),$(2)) $$(call layout_run,$(LAYOUT_BUILD)/$(1)/layout/$(2).log,$(firstword $(layout_scripts.$(2))))
endef

$(foreach level,$(LAYOUT_LEVELS),\
  $(eval $(call layout_stage,$(level),floorplan,))\
  $(eval $(call layout_stage,$(level),pdn,floorplan))\
  $(eval $(call layout_stage,$(level),scan_swap,pdn))\
  $(eval $(call layout_stage,$(level),gpl,scan_swap))\
  $(eval $(call layout_stage,$(level),stitched,gpl))\
  $(eval $(call layout_stage,$(level),dpl,stitched)))

# Both levels go on to routing and their base databases, and the patch
# stage then carries the RTL's difference from the base into them
$(foreach level,$(LAYOUT_LEVELS),\
  $(eval $(call layout_stage,$(level),cts,dpl))\
  $(eval $(call layout_stage,$(level),grt,cts))\
  $(eval $(call layout_stage,$(level),route,grt))\
  $(eval $(call layout_stage,$(level),eco,route))\
  $(eval $(call layout_stage,$(level),base,eco))\
  $(eval $(call layout_stage,$(level),patch,base))\
  $(eval $(call layout_stage,$(level),final,patch)))

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: layout-fde_branch layout-fde_top ci-layout check-floorplan-fde_branch check-floorplan-fde_top \
  views-fde_branch pictures test-floorplan-check test-floorplan-check-top FORCE

layout-fde_branch: $(LAYOUT_BUILD)/fde_branch/layout/dpl.odb check-floorplan-fde_branch
layout-fde_top: $(LAYOUT_BUILD)/fde_top/layout/dpl.odb check-floorplan-fde_top

# Floorplan and scan targets on the placed design
define layout_check
check-floorplan-$(1): $(LAYOUT_BUILD)/$(1)/layout/dpl.odb
	$$(call layout_env,$(1)) CHECK_DEF=$(LAYOUT_BUILD)/$(1)/layout/dpl.def CHECK_STAGE=dpl \
	  $$(call layout_run,$(LAYOUT_BUILD)/$(1)/layout/check_floorplan.log,scripts/check_floorplan.tcl)
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_check,$(level))))

# CI: the branch through global placement and stitching, held to its
# floorplan. Sign-off's early run reads the stitched DEF, and the
# equivalence check the stitched netlist.
CI_EARLY_DEF     := $(LAYOUT_BUILD)/fde_branch/layout/stitched.def
CI_EQUIV_NETLIST := $(LAYOUT_BUILD)/fde_branch/layout/stitched.v

ci-layout: $(LAYOUT_BUILD)/fde_branch/layout/stitched.odb
	$(call layout_env,fde_branch) CHECK_DEF=$(CI_EARLY_DEF) CHECK_STAGE=stitched \
	  $(call layout_run,$(LAYOUT_BUILD)/fde_branch/layout/check_floorplan_gpl.log,scripts/check_floorplan.tcl)
	test -s $(CI_EARLY_DEF) && test -s $(CI_EQUIV_NETLIST)

# Abstract and slow-corner timing view of the placed branch for the top
views-fde_branch: $(BRANCH_PLACED_LEF) $(BRANCH_PLACED_LIB)
$(BRANCH_PLACED_LEF) $(BRANCH_PLACED_LIB) &: $(LAYOUT_BUILD)/fde_branch/layout/dpl.odb flow/abstract.tcl
	@mkdir -p $(BRANCH_VIEWS)
	$(call layout_env,fde_branch) VIEW_DIR=$(BRANCH_VIEWS) \
	  $(call layout_run,$(BRANCH_VIEWS)/abstract.log,flow/abstract.tcl)

# ---------------------------------------------------------------------------
# Routed branch
# ---------------------------------------------------------------------------

.PHONY: route-fde_branch views-fde_branch-routed

BRANCH_FINAL        := $(LAYOUT_BUILD)/fde_branch/layout/final
PYTHON_EXE          ?= python3

route-fde_branch: $(BRANCH_FINAL).gds

# Cell and memory layouts merged into the routed DEF
$(BRANCH_FINAL).gds: $(BRANCH_FINAL).odb scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $(BRANCH_FINAL).def --top fde_branch \
	  --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	    $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
	  --out $@ > $(BRANCH_FINAL)_gds.log 2>&1

# Abstract and timing views of the routed branch, one session a corner,
# of its final layout and of its base layout
views-fde_branch-routed: $(BRANCH_ROUTED_VIEWS)/fde_branch.lef
$(BRANCH_LEF) $(BRANCH_LIBS) &: \
  $(BRANCH_FINAL).odb flow/views.tcl flow/corner_spef.tcl
	@mkdir -p $(BRANCH_ROUTED_VIEWS)
	for corner in $(BRANCH_CORNERS); do \
	  $(call layout_env,fde_branch) VIEW_DIR=$(BRANCH_ROUTED_VIEWS) VIEW_CORNER=$$corner VIEW_STAGE=final \
	    $(call layout_run,$(BRANCH_ROUTED_VIEWS)/views_$$corner.log,flow/views.tcl) || exit 1; \
	done

$(BRANCH_BASE_LEF) $(BRANCH_BASE_LIBS) &: \
  $(LAYOUT_BUILD)/fde_branch/layout/base.odb flow/views.tcl flow/corner_spef.tcl
	@mkdir -p $(BRANCH_BASE_VIEWS)
	for corner in $(BRANCH_CORNERS); do \
	  $(call layout_env,fde_branch) VIEW_DIR=$(BRANCH_BASE_VIEWS) VIEW_CORNER=$$corner VIEW_STAGE=base \
	    $(call layout_run,$(BRANCH_BASE_VIEWS)/views_$$corner.log,flow/views.tcl) || exit 1; \
	done

# Picture of the routed branch
runs/fde_branch_route.png: $(BRANCH_FINAL).odb flow/picture.tcl
	$(call layout_env,fde_branch) PICTURE_DEF=$(BRANCH_FINAL).def PICTURE_ROUTED=1 \
	  PICTURE=$(BRANCH_FINAL)_picture.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BRANCH_FINAL)_picture.log 2>&1
	convert $(BRANCH_FINAL)_picture.png -colors 16 PNG8:$@

# Pictures of the placed levels, drawn by the open router's viewer and
# reduced to a palette of 16 colours; the small one of the top is for the
# README
define layout_picture
runs/$(1)_$(2).png: $(LAYOUT_BUILD)/$(1)/layout/$(2).odb flow/picture.tcl
	$$(call layout_env,$(1)) PICTURE_DEF=$(LAYOUT_BUILD)/$(1)/layout/$(2).def \
	  PICTURE=$(LAYOUT_BUILD)/$(1)/layout/picture_$(2).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_BUILD)/$(1)/layout/picture_$(2).log 2>&1
	convert $(LAYOUT_BUILD)/$(1)/layout/picture_$(2).png -colors 16 PNG8:$$@
endef
$(foreach level,$(LAYOUT_LEVELS),$(foreach stage,gpl dpl,$(eval $(call layout_picture,$(level),$(stage)))))

runs/fde_top_small.png: runs/fde_top_route.png
	convert $(TOP_FINAL)_picture.png -resize 600x -colors 32 PNG8:$@

pictures: runs/fde_branch_dpl.png runs/fde_top_dpl.png runs/fde_branch_route.png runs/fde_top_route.png \
  runs/fde_top_small.png

# Each layout check must fail on its fault: a turned memory, an open
# memory supply, a clock gate's test enable tied low and a coarse gate
# moved from the clock pin in the stitched branch that CI checks, and a constraint that matches nothing and
# unconstrained outputs at the branch's floorplan
layout_test_dir := $(LAYOUT_BUILD)/fde_branch/layout_tests

# $(1) fault, $(2) message that the failing run must print
define layout_fault_check
	python3 tests/floorplan/bad_inputs.py $(1) $(CI_EARLY_DEF) $(layout_test_dir)/$(1).def
	@if $(call layout_env,fde_branch) CHECK_DEF=$(layout_test_dir)/$(1).def CHECK_STAGE=stitched \
	  $(call layout_run,$(layout_test_dir)/$(1).log,scripts/check_floorplan.tcl) > /dev/null 2>&1; then \
	  echo "test-floorplan-check: $(1) passed the floorplan check"; exit 1; fi
	grep -q '$(2)' $(layout_test_dir)/$(1).log
	@echo "test-floorplan-check: $(1) fails the floorplan check"
endef
define layout_fault_stage
	python3 tests/floorplan/bad_inputs.py $(1) $(fde_branch_SDC) $(layout_test_dir)/$(1).sdc
	@if $(call layout_env,fde_branch) LAYOUT_DIR=$(layout_test_dir) SDC=$(layout_test_dir)/$(1).sdc \
	  $(call layout_run,$(layout_test_dir)/$(1).log,flow/floorplan.tcl) > /dev/null 2>&1; then \
	  echo "test-floorplan-check: $(1) passed the floorplan stage"; exit 1; fi
	grep -q '$(2)' $(layout_test_dir)/$(1).log
	@echo "test-floorplan-check: $(1) stops the floorplan stage"
endef

test-floorplan-check: $(LAYOUT_BUILD)/fde_branch/layout/stitched.odb
	@mkdir -p $(layout_test_dir)
	$(call layout_fault_check,rotated_memory,^FAIL .* is R90, R0 or MX)
	$(call layout_fault_check,open_supply,^FAIL  every supply pin on its net)
	$(call layout_fault_check,tied_test_enable,^FAIL  all .* clock gates have their test enable on scan_en)
	$(call layout_fault_check,moved_clock_gate,^FAIL  .* coarse clock gates and their enable registers within)
	$(call layout_fault_stage,unmatched_constraint,patterns match nothing)
	$(call layout_fault_stage,unconstrained_output,unconstrained endpoints)

# The top's supply straps cut back from the outline's edges, on the placed
# top, which CI does not build
top_test_dir := $(LAYOUT_BUILD)/fde_top/layout_tests

test-floorplan-check-top: $(LAYOUT_BUILD)/fde_top/layout/dpl.odb
	@mkdir -p $(top_test_dir)
	python3 tests/floorplan/bad_inputs.py short_straps $(LAYOUT_BUILD)/fde_top/layout/dpl.def $(top_test_dir)/short_straps.def
	@if $(call layout_env,fde_top) CHECK_DEF=$(top_test_dir)/short_straps.def CHECK_STAGE=dpl \
	  $(call layout_run,$(top_test_dir)/short_straps.log,scripts/check_floorplan.tcl) > /dev/null 2>&1; then \
	  echo "test-floorplan-check-top: short_straps passed the floorplan check"; exit 1; fi
	grep -q '^FAIL  .* supply straps of fde_top reach the west and east edges' $(top_test_dir)/short_straps.log
	@echo "test-floorplan-check-top: short_straps fails the floorplan check"

.DELETE_ON_ERROR:

# ---------------------------------------------------------------------------
# Routed top
# ---------------------------------------------------------------------------

.PHONY: route-fde_top

TOP_FINAL := $(LAYOUT_BUILD)/fde_top/layout/final

route-fde_top: $(TOP_FINAL).gds

# Cell, memory and branch layouts merged into the routed DEF. The reader
# takes a relative LEF path from the DEF's folder, and without the
# branch's size it misplaces the mirrored branches.
$(TOP_FINAL).gds: $(TOP_FINAL).odb $(BRANCH_FINAL).gds scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $(TOP_FINAL).def --top fde_top \
	  --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	    $(abspath $(BRANCH_LEF)) \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	    $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
	    $(BRANCH_FINAL).gds \
	  --out $@ > $(TOP_FINAL)_gds.log 2>&1

# Picture of the routed top
runs/fde_top_route.png: $(TOP_FINAL).odb flow/picture.tcl
	$(call layout_env,fde_top) PICTURE_DEF=$(TOP_FINAL).def PICTURE_ROUTED=1 \
	  PICTURE=$(TOP_FINAL)_picture.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(TOP_FINAL)_picture.log 2>&1
	convert $(TOP_FINAL)_picture.png -resize 1200x -colors 16 PNG8:$@

# Abstract and timing views of the routed top, one session a corner
.PHONY: views-fde_top

TOP_VIEWS := $(LAYOUT_BUILD)/fde_top/views
TOP_LEF   := $(TOP_VIEWS)/fde_top.lef
TOP_LIBS  := $(foreach corner,$(BRANCH_CORNERS),$(TOP_VIEWS)/fde_top_$(corner).lib)

views-fde_top: $(TOP_LEF) $(TOP_LIBS)
$(TOP_LEF) $(TOP_LIBS) &: $(TOP_FINAL).odb $(BRANCH_LEF) $(BRANCH_LIBS) flow/views.tcl flow/corner_spef.tcl
	@mkdir -p $(TOP_VIEWS)
	for corner in $(BRANCH_CORNERS); do \
	  $(call layout_env,fde_top) VIEW_DIR=$(TOP_VIEWS) VIEW_CORNER=$$corner VIEW_STAGE=final \
	    $(call layout_run,$(TOP_VIEWS)/views_$$corner.log,flow/views.tcl) || exit 1; \
	done

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# Each level's GDS, abstract, netlist, timing view and extraction of each
# corner, and the SDC of each mode, in one folder a level with a manifest.
# Each SDC is written to stand alone: the budgets' reference pins are
# written out and the crossings file is inlined.
.PHONY: handoff check-handoff-sdc test-handoff-sdc

HANDOFF         := $(LAYOUT_BUILD)/handoff
HANDOFF_WORK    := $(LAYOUT_BUILD)/handoff-work
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_THREADS ?= 1
SIGNOFF_HOME    ?= /opt/signoff
SIGNOFF_HELPER  := $(SIGNOFF_HOME)/sdc.tcl

handoff_views.fde_branch := $(BRANCH_FINAL).gds $(BRANCH_LEF) $(BRANCH_LIBS)
handoff_views.fde_top    := $(TOP_FINAL).gds $(TOP_LEF) $(TOP_LIBS)

# Views that a timing session of the level reads besides the kit's
handoff_timing_views.fde_top := $(BRANCH_LEF) $(BRANCH_LIBS)

# Sign-off's extraction of each RC corner: max at slow, nominal at typ and
# min at fast. The hand-off carries these and writes its SDCs' reference
# pins from them, so that they stay near the pins that sign-off chooses; make
# handoff therefore follows the sign-off runs. HANDOFF_SPEFS.LEVEL lists the
# hand-off's, one file a corner in the order of HANDOFF_CORNERS.
signoff_corner.slow := slow_1p08V_125C
signoff_corner.typ  := typ_1p20V_25C
signoff_corner.fast := fast_1p32V_m40C
signoff_spef = $(BUILD)/signoff/$(1)/parasitics/$(signoff_corner.$(2)).spef

HANDOFF_SPEFS.fde_branch ?= $(foreach corner,$(HANDOFF_CORNERS),$(call signoff_spef,fde_branch,$(corner)))
HANDOFF_SPEFS.fde_top    ?= $(foreach corner,$(HANDOFF_CORNERS),$(call signoff_spef,fde_top,$(corner)))

# $(call handoff_spef,LEVEL,CORNER): the hand-off's extraction of a corner
handoff_spef_pairs = $(join $(addsuffix :,$(HANDOFF_CORNERS)),$(HANDOFF_SPEFS.$(1)))
handoff_spef = $(lastword $(subst :, ,$(filter $(2):%,$(call handoff_spef_pairs,$(1)))))

# $(call handoff_env,LEVEL,CORNERS,SPEFS): a timing session of the routed
# level with the parasitics of each corner
handoff_env = $(call layout_env,$(1)) HANDOFF_CORNERS="$(strip $(2))" HANDOFF_SPEFS="$(strip $(3))" \
  HANDOFF_NETLIST=$(LAYOUT_BUILD)/$(1)/layout/final.v

# $(call handoff_run,LOG,SCRIPT): the sessions run in the sign-off
# command's timer, so that the helper picks its pins as in sign-off
handoff_run = openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit $(2) > $(1) 2>&1 || \
  { echo "session $(2) stopped, see $(1):"; grep -h -A1 '^Error' $(1); exit 1; }

# ---------------------------------------------------------------------------
# Stand-alone SDCs
# ---------------------------------------------------------------------------

# The helper picks its pin at each corner in a session of that corner,
# as in sign-off, and may pick another register at each. Every session
# lists the helper's pin and the arrival of each register that it ranks,
# and the SDC gets, for each clock, the register that stays nearest the
# helper's pins over all corners.
define handoff_arrivals
$(HANDOFF_WORK)/arrivals/$(1).$(2).$(3).arrivals: constraints/$(1).$(2).sdc $(wildcard constraints/$(1).crossings.sdc) \
    $(LAYOUT_BUILD)/$(1)/layout/final.odb $(call handoff_spef,$(1),$(3)) $(handoff_timing_views.$(1)) \
    scripts/handoff_arrivals.tcl scripts/handoff_design.tcl
	@mkdir -p $(HANDOFF_WORK)/arrivals
	@test $(words $(HANDOFF_SPEFS.$(1))) -eq $(words $(HANDOFF_CORNERS)) || \
	  { echo "handoff: HANDOFF_SPEFS.$(1) needs one SPEF for each of $(HANDOFF_CORNERS)"; exit 1; }
	@echo "handoff: $(1) $(2) $(3) arrivals"
	@$$(call handoff_env,$(1),$(3),$(call handoff_spef,$(1),$(3))) SDC=constraints/$(1).$(2).sdc \
	  ARRIVAL_MODE=$(2) ARRIVAL_RESULT=$$@ \
	  $$(call handoff_run,$$(basename $$@).log,scripts/handoff_arrivals.tcl)
endef
$(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_arrivals,$(level),$(mode),$(corner))))))

handoff_arrival_files = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrivals/$(1).$(2).$(corner).arrivals)

define handoff_sdc
$(HANDOFF_WORK)/sdc/$(1).$(2).sdc: constraints/$(1).$(2).sdc $(wildcard constraints/$(1).crossings.sdc) \
    $(call handoff_arrival_files,$(1),$(2)) scripts/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_WORK)/sdc
	@echo "handoff: $(1) $(2) SDC"
	@SDC=constraints/$(1).$(2).sdc SIGNOFF_HELPER=$(SIGNOFF_HELPER) HANDOFF_SDC=$$@ \
	  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_ARRIVALS="$(call handoff_arrival_files,$(1),$(2))" \
	  $$(call handoff_run,$(HANDOFF_WORK)/sdc/$(1).$(2).log,scripts/handoff_sdc.tcl)
endef
$(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# ---------------------------------------------------------------------------
# Hand-off folders
# ---------------------------------------------------------------------------

# The manifest gives the SHA-256 of every file and the commit of the
# checkout, with its uncommitted changes

define handoff_level
$(HANDOFF)/$(1)/done: $(handoff_views.$(1)) $(LAYOUT_BUILD)/$(1)/layout/final.odb $(HANDOFF_SPEFS.$(1)) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc/$(1).$(mode).sdc) scripts/handoff_manifest.py
	@rm -rf $(HANDOFF)/$(1)
	@mkdir -p $(HANDOFF)/$(1)/constraints
	cp $(handoff_views.$(1)) $(HANDOFF)/$(1)/
	mv $(HANDOFF)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(LAYOUT_BUILD)/$(1)/layout/final.v $(HANDOFF)/$(1)/$(1).v
	$(foreach pair,$(call handoff_spef_pairs,$(1)),cp $(lastword $(subst :, ,$(pair))) $(HANDOFF)/$(1)/$(1)_$(firstword $(subst :, ,$(pair))).spef;)
	cp $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc/$(1).$(mode).sdc) $(HANDOFF)/$(1)/constraints/
	$(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF)/$(1) --level $(1)
	@touch $$@
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call handoff_level,$(level))))

handoff: $(HANDOFF)/fde_branch/done $(HANDOFF)/fde_top/done

# ---------------------------------------------------------------------------
# Hand-off SDC check
# ---------------------------------------------------------------------------

# Every port budget of a hand-off SDC must give the slack that the SDC
# with the helper gives, within the limit in ps, at each corner in a
# session of its own, as in sign-off. The hand-off SDC is read with the
# sign-off installation hidden: a private mount namespace puts an empty
# file system over it. The routed results are order-only prerequisites,
# so their dates start no layout stage.
HANDOFF_CHECK       := $(HANDOFF_WORK)/check
HANDOFF_FAULT       := $(HANDOFF_WORK)/fault
HANDOFF_SLACK_LIMIT := 5

handoff_hidden = unshare --mount --propagation private \
  sh -c 'mount -t tmpfs -o size=4k,mode=0555 hidden $(SIGNOFF_HOME) && exec "$$@"' hidden

# $(call handoff_slacks,LEVEL,MODE,CORNER,SDC,RESULT,HIDDEN): one session's
# port slacks; HIDDEN names the helper that must be out of reach
handoff_slacks = $(call handoff_env,$(1),$(3),$(call signoff_spef,$(1),$(3))) SDC=$(4) SLACK_MODE=$(2) \
  SLACK_RESULT=$(5) SLACK_HIDDEN=$(6) $(if $(6),$(handoff_hidden)) \
  $(call handoff_run,$(basename $(5)).log,scripts/handoff_port_slacks.tcl)

define handoff_check_session
$(HANDOFF_CHECK)/$(1).$(2).$(3).signoff.slacks: constraints/$(1).$(2).sdc $(wildcard constraints/$(1).crossings.sdc) \
    $(call signoff_spef,$(1),$(3)) scripts/handoff_port_slacks.tcl scripts/handoff_design.tcl \
    | $(LAYOUT_BUILD)/$(1)/layout/final.odb $(handoff_timing_views.$(1))
	@mkdir -p $(HANDOFF_CHECK)
	@echo "check-handoff-sdc: $(1) $(2) $(3) with the helper"
	@$$(call handoff_slacks,$(1),$(2),$(3),constraints/$(1).$(2).sdc,$$@,)

$(HANDOFF_CHECK)/$(1).$(2).$(3).handoff.slacks: $(HANDOFF)/$(1)/done \
    $(call signoff_spef,$(1),$(3)) scripts/handoff_port_slacks.tcl scripts/handoff_design.tcl \
    | $(LAYOUT_BUILD)/$(1)/layout/final.odb $(handoff_timing_views.$(1))
	@mkdir -p $(HANDOFF_CHECK)
	@echo "check-handoff-sdc: $(1) $(2) $(3) stand-alone"
	@$$(call handoff_slacks,$(1),$(2),$(3),$(HANDOFF)/$(1)/constraints/$(1).$(2).sdc,$$@,$(SIGNOFF_HELPER))
endef
$(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_check_session,$(level),$(mode),$(corner))))))

handoff_check_results = $(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach kind,signoff handoff,$(HANDOFF_CHECK)/$(level).$(mode).$(corner).$(kind).slacks))))

check-handoff-sdc: $(handoff_check_results)
	@$(PYTHON_EXE) scripts/handoff_port_check.py --limit-ps $(HANDOFF_SLACK_LIMIT) \
	  --report $(HANDOFF_CHECK)/port_slacks.rpt $(handoff_check_results)

# The check must fail on a copy of the branch's functional hand-off SDC
# with 50 ps more on its first output budget, and on one whose first
# output hold budget is dropped, each timed at the slow corner
handoff_fault_sdc := $(HANDOFF)/fde_branch/constraints/fde_branch.func.sdc
handoff_fault_reference := $(HANDOFF_CHECK)/fde_branch.func.slow.signoff.slacks

# $(call handoff_expect_failure,FAULT,MESSAGE)
handoff_expect_failure = \
  $(call handoff_slacks,fde_branch,func,slow,$(HANDOFF_FAULT)/$(1).sdc,$(HANDOFF_FAULT)/$(1).slacks,$(SIGNOFF_HELPER)); \
  if $(PYTHON_EXE) scripts/handoff_port_check.py --limit-ps $(HANDOFF_SLACK_LIMIT) --report $(HANDOFF_FAULT)/$(1).rpt \
    $(handoff_fault_reference) $(HANDOFF_FAULT)/$(1).slacks > /dev/null; then \
    echo "test-handoff-sdc: $(1) passed the check"; exit 1; fi; \
  tail -1 $(HANDOFF_FAULT)/$(1).rpt | grep -q '$(2)' || \
    { echo "test-handoff-sdc: $(1) failed without '$(2)':"; tail -1 $(HANDOFF_FAULT)/$(1).rpt; exit 1; }; \
  echo "test-handoff-sdc: $(1) fails: $$(tail -1 $(HANDOFF_FAULT)/$(1).rpt)"

test-handoff-sdc: $(handoff_fault_reference) $(HANDOFF)/fde_branch/done
	@mkdir -p $(HANDOFF_FAULT)
	@sed -E '0,/^set_output_delay .* -max /{/^set_output_delay .* -max /s/(-max +)(\[expr \{[^}]*\}\]|[^ ]+)/\1[expr {\2 + 0.05}]/}' \
	  $(handoff_fault_sdc) \
	  > $(HANDOFF_FAULT)/changed_budget.sdc
	@sed -E '0,/^set_output_delay .* -min /{/^set_output_delay .* -min /d}' $(handoff_fault_sdc) \
	  > $(HANDOFF_FAULT)/dropped_budget.sdc
	@! cmp -s $(handoff_fault_sdc) $(HANDOFF_FAULT)/changed_budget.sdc && \
	  ! cmp -s $(handoff_fault_sdc) $(HANDOFF_FAULT)/dropped_budget.sdc || \
	  { echo "test-handoff-sdc: $(handoff_fault_sdc) has no output budget to change"; exit 1; }
	@$(call handoff_expect_failure,changed_budget,^FAIL check-handoff-sdc: [1-9][0-9]* port slacks differ)
	@$(call handoff_expect_failure,dropped_budget,^FAIL check-handoff-sdc: .* [1-9][0-9]* port checks missing)
