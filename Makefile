# ===========================================================================
# Makefile  Build of the FDE equalizer from RTL to hand-off views
# ===========================================================================

BUILD := build

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: synth synth-sky130 equivalence ci FORCE

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# File lists hold one path a line, with // comments
file_list = $(shell sed -e '/^\/\//d' -e '/^[[:space:]]*$$/d' $(1))

RTL_LISTS  := rtl/core.f rtl/ihp.f rtl/sky130.f
RTL_CORE   := $(call file_list,rtl/core.f)
RTL.ihp    := $(call file_list,rtl/ihp.f) $(RTL_CORE)
RTL.sky130 := $(call file_list,rtl/sky130.f) $(RTL_CORE)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

include tools/tools.mk
-include flow/layout.mk
include tests/gatelevel/gatelevel.mk

# Synthesis of both levels, IHP and the sky130 reference
synth: $(SYNTH_IHP)
synth-sky130: $(SYNTH_SKY130)

# Branch netlist against its RTL
equivalence: $(EQUIVALENCE_DONE)

# Continuous integration, the test command of the README
ci:
	bash scripts/ci.sh

FORCE:
