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
fde_branch_NETLIST ?= $(LAYOUT_BUILD)/fde_branch/synth/fde_branch.v
fde_top_NETLIST    ?= $(LAYOUT_BUILD)/fde_top/synth/fde_top.v
fde_branch_SDC     ?= constraints/fde_branch.func.sdc
fde_top_SDC        ?= constraints/fde_top.func.sdc
BRANCH_VIEWS        := $(LAYOUT_BUILD)/fde_branch/views
BRANCH_PLACED_LEF   := $(BRANCH_VIEWS)/fde_branch.lef
BRANCH_PLACED_LIB   := $(BRANCH_VIEWS)/fde_branch_slow.lib
BRANCH_ROUTED_VIEWS := $(BRANCH_VIEWS)/routed
BRANCH_CORNERS      := slow typ fast
BRANCH_LEF          := $(BRANCH_ROUTED_VIEWS)/fde_branch.lef
BRANCH_LIBS         := $(foreach corner,$(BRANCH_CORNERS),$(BRANCH_ROUTED_VIEWS)/fde_branch_$(corner).lib)

# Scripts of each stage, the one run first; LEVEL becomes the level's name
layout_common            := flow/kit.tcl flow/constraints.tcl
layout_scripts.floorplan := flow/floorplan.tcl flow/floorplan_LEVEL.tcl flow/tracks.tcl
layout_scripts.pdn       := flow/pdn.tcl flow/pdn_LEVEL.tcl flow/supply_check.tcl
layout_scripts.scan_swap := flow/scan_swap.tcl flow/scan_chains.tcl flow/supply_check.tcl
layout_scripts.gpl       := flow/global_place.tcl flow/layers.tcl flow/supply_check.tcl flow/stage_metrics.tcl
layout_scripts.stitched  := flow/scan_stitch.tcl flow/scan_chains.tcl flow/supply_check.tcl
layout_scripts.dpl       := flow/detail_place.tcl flow/layers.tcl flow/supply_check.tcl flow/stage_metrics.tcl
layout_scripts.cts       := flow/clock_tree.tcl flow/layers.tcl flow/supply_check.tcl flow/stage_metrics.tcl
layout_scripts.grt       := flow/global_route.tcl flow/layers.tcl flow/supply_check.tcl flow/stage_metrics.tcl
layout_scripts.route     := flow/detail_route.tcl flow/layers.tcl flow/supply_check.tcl
layout_scripts.final     := flow/final.tcl flow/layers.tcl flow/supply_check.tcl flow/stage_metrics.tcl

# Scripts of one level's stage alone
layout_extra.fde_top.grt := flow/global_route_fde_top.tcl flow/global_repair_fde_top.tcl

# The floorplan starts from the level's netlist; the top also places the
# routed branch from its abstract and its timing view of each corner
layout_needs.fde_branch := $(fde_branch_NETLIST)
layout_needs.fde_top    := $(fde_top_NETLIST) $(BRANCH_LEF) $(BRANCH_LIBS)

layout_env = LEVEL=$(1) LAYOUT_DIR=$(LAYOUT_BUILD)/$(1)/layout FLOW_DIR=flow \
  NETLIST=$($(1)_NETLIST) SDC=$($(1)_SDC) \
  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
  BRANCH_LEF=$(BRANCH_LEF) BRANCH_VIEW_DIR=$(BRANCH_ROUTED_VIEWS)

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
$(LAYOUT_BUILD)/$(1)/layout/$(2).hash: FORCE | $(if $(3),$(LAYOUT_BUILD)/$(1)/layout/$(3).odb,$(layout_needs.$(1)))
	@mkdir -p $(LAYOUT_BUILD)/$(1)/layout
	@$$(call layout_hash,$$@,$(layout_common) $(subst LEVEL,$(1),$(layout_scripts.$(2))) $(layout_needs.$(1)) \
	  $(layout_extra.$(1).$(2)) $($(1)_NETLIST) $($(1)_SDC) $(wildcard constraints/$(1).crossings.sdc) \
	  $(if $(3),$(LAYOUT_BUILD)/$(1)/layout/$(3).def),$(1) $(2))

$(LAYOUT_BUILD)/$(1)/layout/$(2).odb: $(LAYOUT_BUILD)/$(1)/layout/$(2).hash | $(if $(3),$(LAYOUT_BUILD)/$(1)/layout/$(3).odb)
	@echo "layout: $(1) $(2)"
	$$(call layout_env,$(1)) $$(call layout_run,$(LAYOUT_BUILD)/$(1)/layout/$(2).log,$(firstword $(layout_scripts.$(2))))
endef

$(foreach level,$(LAYOUT_LEVELS),\
  $(eval $(call layout_stage,$(level),floorplan,))\
  $(eval $(call layout_stage,$(level),pdn,floorplan))\
  $(eval $(call layout_stage,$(level),scan_swap,pdn))\
  $(eval $(call layout_stage,$(level),gpl,scan_swap))\
  $(eval $(call layout_stage,$(level),stitched,gpl))\
  $(eval $(call layout_stage,$(level),dpl,stitched)))

# Both levels go on to routing and their final databases
$(foreach level,$(LAYOUT_LEVELS),\
  $(eval $(call layout_stage,$(level),cts,dpl))\
  $(eval $(call layout_stage,$(level),grt,cts))\
  $(eval $(call layout_stage,$(level),route,grt))\
  $(eval $(call layout_stage,$(level),final,route)))

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: layout-fde_branch layout-fde_top ci-layout check-floorplan-fde_branch check-floorplan-fde_top \
  views-fde_branch pictures test-floorplan-check FORCE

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

# Abstract and timing views of the routed branch, one session a corner
views-fde_branch-routed: $(BRANCH_ROUTED_VIEWS)/fde_branch.lef
$(BRANCH_LEF) $(BRANCH_LIBS) &: \
  $(BRANCH_FINAL).odb flow/views.tcl
	@mkdir -p $(BRANCH_ROUTED_VIEWS)
	for corner in $(BRANCH_CORNERS); do \
	  $(call layout_env,fde_branch) VIEW_DIR=$(BRANCH_ROUTED_VIEWS) VIEW_CORNER=$$corner \
	    $(call layout_run,$(BRANCH_ROUTED_VIEWS)/views_$$corner.log,flow/views.tcl) || exit 1; \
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
# memory supply and a clock gate's test enable tied low in the stitched
# branch that CI checks, and a constraint that matches nothing and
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
	$(call layout_fault_stage,unmatched_constraint,patterns match nothing)
	$(call layout_fault_stage,unconstrained_output,unconstrained endpoints)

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
$(TOP_LEF) $(TOP_LIBS) &: $(TOP_FINAL).odb $(BRANCH_LEF) $(BRANCH_LIBS) flow/views.tcl
	@mkdir -p $(TOP_VIEWS)
	for corner in $(BRANCH_CORNERS); do \
	  $(call layout_env,fde_top) VIEW_DIR=$(TOP_VIEWS) VIEW_CORNER=$$corner \
	    $(call layout_run,$(TOP_VIEWS)/views_$$corner.log,flow/views.tcl) || exit 1; \
	done

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# Each level's GDS, abstract, timing view of each corner, netlist, extracted
# parasitics and the SDC of each mode, in one folder a level. The SDCs keep
# their folder, since each sources its crossings file by that path.
.PHONY: handoff

HANDOFF := $(LAYOUT_BUILD)/handoff

handoff_views.fde_branch := $(BRANCH_FINAL).gds $(BRANCH_LEF) $(BRANCH_LIBS)
handoff_views.fde_top    := $(TOP_FINAL).gds $(TOP_LEF) $(TOP_LIBS)

define handoff_level
$(HANDOFF)/$(1)/done: $(handoff_views.$(1)) $(LAYOUT_BUILD)/$(1)/layout/final.odb \
    $(wildcard constraints/$(1).*.sdc)
	@rm -rf $(HANDOFF)/$(1)
	@mkdir -p $(HANDOFF)/$(1)/constraints
	cp $(handoff_views.$(1)) $(HANDOFF)/$(1)/
	cp $(LAYOUT_BUILD)/$(1)/layout/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(LAYOUT_BUILD)/$(1)/layout/final.spef $(HANDOFF)/$(1)/$(1).spef
	cp $(wildcard constraints/$(1).*.sdc) $(HANDOFF)/$(1)/constraints/
	mv $(HANDOFF)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cd $(HANDOFF)/$(1) && sha256sum $(1).* $(1)_*.lib constraints/* > SHA256SUMS
	@touch $$@
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call handoff_level,$(level))))

handoff: $(HANDOFF)/fde_branch/done $(HANDOFF)/fde_top/done
