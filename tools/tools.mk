# ===========================================================================
# tools.mk  Synthesis and equivalence check of both levels
# ===========================================================================

GATESYN := gatesyn
EQCHECK := eqcheck
TCLSH   := tclsh

GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)

# ---------------------------------------------------------------------------
# Kit views read by synthesis and the check
# ---------------------------------------------------------------------------

PDK_ROOT ?= /opt/pdk
export PDK_ROOT

IHP_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
IHP_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IHP_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

KIT_VIEWS.ihp := $(IHP_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(IHP_MACROS),$(IHP_SRAM)/lib/$(macro)_slow_1p08V_125C.lib) \
  $(IHP_CELLS)/lef/sg13g2_tech.lef $(IHP_CELLS)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(IHP_MACROS),$(IHP_SRAM)/lef/$(macro).lef)

SKY_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SKY_SRAM  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

KIT_VIEWS.sky130 := $(SKY_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(SKY_SRAM)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
  $(SKY_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef $(SKY_CELLS)/lef/sky130_fd_sc_hd.lef \
  $(SKY_SRAM)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# $(call content_stamp,STAMP,FILES,WORDS): the stamp holds a hash of the
# files and words, and is rewritten only when that hash changes, so a
# stage that depends on it runs again on new content, not on new dates
content_stamp = mkdir -p $(dir $(1)); \
  { sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new; \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The hardened branch is a black box at the top. Once its slow-corner
# timing view exists, give it here for the paths into the branch.
FDE_BRANCH_VIEW ?=

SYNTH_SCRIPT := tools/synth.tcl
SDC_FILES.fde_branch := constraints/fde_branch.func.sdc constraints/fde_branch.crossings.sdc
SDC_FILES.fde_top    := constraints/fde_top.func.sdc constraints/fde_top.crossings.sdc

# $(1) level, $(2) kit, $(3) output folder, $(4) variable of the RTL files
define synthesis_rules
$(3)/inputs.sha: FORCE $(if $(filter RTL_BASE.ihp,$(4)),$(BASE_RTL_DONE))
	@$$(call content_stamp,$$@,$$($(4)) $(RTL_LISTS) $(SDC_FILES.$(1)) $(SYNTH_SCRIPT) \
	  tools/tools.mk $(KIT_VIEWS.$(2)) $(if $(filter fde_top,$(1)),$(FDE_BRANCH_VIEW)),$(1) $(2) $(GATESYN_VERSION))

$(3)/$(1).v: $(3)/inputs.sha $(if $(filter fde_top,$(1)),$(FDE_BRANCH_VIEW))
	@echo "synthesis: $(1) for $(2)$(if $(filter RTL_BASE.ihp,$(4)), from the base RTL)"
	@$(GATESYN) $(SYNTH_SCRIPT) $(1) $(2) $(3) constraints/$(1).func.sdc \
	  $(if $(and $(filter fde_top,$(1)),$(FDE_BRANCH_VIEW)),$(FDE_BRANCH_VIEW),-) $$($(4)) \
	  > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
	@cat $(3)/summary.txt
endef

# The base RTL, from which the layout is built: release 1.3.2's, which is
# this RTL with the patch of flow/base applied to copies of the files that
# it changes. The patch stage of the layout carries the difference into
# the routed levels.
BASE_RTL_PATCH   := flow/base/rtl.patch
BASE_RTL_DIR     := $(BUILD)/base
BASE_RTL_CHANGED := rtl/fde_osb.v rtl/fde_seq.v
BASE_RTL_DONE    := $(BASE_RTL_DIR)/rtl.sha
RTL_BASE.ihp     := $(foreach file,$(RTL.ihp),$(if $(filter $(file),$(BASE_RTL_CHANGED)),$(BASE_RTL_DIR)/$(file),$(file)))

$(BASE_RTL_DIR)/inputs.sha: FORCE
	@$(call content_stamp,$@,$(BASE_RTL_PATCH) $(BASE_RTL_CHANGED),base rtl)

$(BASE_RTL_DONE): $(BASE_RTL_DIR)/inputs.sha
	@echo "synthesis: base RTL from $(BASE_RTL_PATCH)"
	@rm -rf $(BASE_RTL_DIR)/rtl
	@mkdir -p $(BASE_RTL_DIR)/rtl
	@cp $(BASE_RTL_CHANGED) $(BASE_RTL_DIR)/rtl/
	@cd $(BASE_RTL_DIR) && patch -p1 --quiet --no-backup-if-mismatch < $(abspath $(BASE_RTL_PATCH))
	@cp $(BASE_RTL_DIR)/inputs.sha $@

$(foreach level,fde_branch fde_top,\
  $(eval $(call synthesis_rules,$(level),ihp,$(BUILD)/$(level)/synth,RTL.ihp))\
  $(eval $(call synthesis_rules,$(level),ihp,$(BUILD)/$(level)/synth/base,RTL_BASE.ihp))\
  $(eval $(call synthesis_rules,$(level),sky130,$(BUILD)/$(level)/synth/sky130,RTL.sky130)))

SYNTH_IHP    := $(BUILD)/fde_branch/synth/fde_branch.v $(BUILD)/fde_top/synth/fde_top.v
SYNTH_BASE   := $(BUILD)/fde_branch/synth/base/fde_branch.v $(BUILD)/fde_top/synth/base/fde_top.v
SYNTH_SKY130 := $(BUILD)/fde_branch/synth/sky130/fde_branch.v $(BUILD)/fde_top/synth/sky130/fde_top.v

# ---------------------------------------------------------------------------
# Equivalence check of the branch netlist against its RTL
# ---------------------------------------------------------------------------

# The synthesized netlist against this RTL by default. With EQUIV_BASE=1
# the netlist is one of the layout before its patch stage, against the
# base RTL: CI gives the stitched netlist after global placement, whose
# scan outputs are taken off as in the reference.
EQUIV_BASE      ?=
EQUIV_SYNTH     := $(BUILD)/fde_branch/synth$(if $(EQUIV_BASE),/base)
EQUIV_RTL       := $(if $(EQUIV_BASE),$(RTL_BASE.ihp),$(RTL.ihp))
EQUIV_NETLIST   ?= $(EQUIV_SYNTH)/fde_branch.v
EQCHECK_HINTS   := $(EQUIV_SYNTH)/hints
EQCHECK_DIR     := $(BUILD)/fde_branch/equivalence$(if $(EQUIV_BASE),/base)
EQCHECK_BUDGET  := 1800
EQCHECK_LIBS    := $(filter %.lib,$(KIT_VIEWS.ihp))

$(EQCHECK_DIR)/inputs.sha: FORCE $(if $(EQUIV_BASE),$(BASE_RTL_DONE))
	@$(call content_stamp,$@,$(EQUIV_RTL) $(RTL_LISTS) $(EQUIV_NETLIST) $(EQCHECK_LIBS) \
	  tools/eqcheck_job.tcl tools/tools.mk,$(EQCHECK_VERSION) $(GATESYN_VERSION))

# The checker refuses inputs behind a symbolic link and in its own folder,
# so it runs in the real folder with its inputs in in/
$(EQCHECK_DIR)/passed: $(EQCHECK_DIR)/inputs.sha $(EQUIV_NETLIST) $(EQUIV_SYNTH)/fde_branch.v
	@echo "equivalence: fde_branch netlist against the $(if $(EQUIV_BASE),base )RTL"
	@rm -f $@
	@mkdir -p $(EQCHECK_DIR)/in
	@$(GATESYN) ref --top fde_branch $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  -o $(EQCHECK_DIR)/in/ref.v --findings $(EQCHECK_DIR)/in/findings.txt $(EQUIV_RTL) \
	  > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	@check_dir=$$(realpath $(EQCHECK_DIR)); \
	  $(TCLSH) tools/eqcheck_job.tcl $$check_dir fde_branch $(EQUIV_NETLIST) $(EQCHECK_HINTS) \
	    $(EQCHECK_BUDGET) "clk_core clk_radio" "scan_en=0" "scan_out" $(EQCHECK_LIBS) && \
	  cd $$check_dir && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -1 $$check_dir/run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: failed with exit $$status"; exit 1; fi
	@touch $@

EQUIVALENCE_DONE := $(EQCHECK_DIR)/passed
