# ===========================================================================
# Makefile  Build of the FDE equalizer from RTL to hand-off views
# ===========================================================================

BUILD := build

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: synth synth-sky130 equivalence ci signoff signoff-levels own-checks FORCE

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
-include tests/unit/unit.mk
-include checks/timing/timing.mk
-include checks/sim/sim.mk
-include checks/power/power.mk
-include checks/antenna/antenna.mk
-include checks/spares/spares.mk

# Synthesis of both levels, from this RTL and from the base RTL of the
# layout, and the sky130 reference
synth: $(SYNTH_IHP) $(SYNTH_BASE)
synth-sky130: $(SYNTH_SKY130)

# Branch netlist against its RTL
equivalence: $(EQUIVALENCE_DONE)

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Targets of the specification that the sign-off command does not measure,
# each judged by a script of the project on the routed levels
OWN_CHECKS := check-flat-timing check-clock-tree check-clock-slew check-utilization check-gated-share \
  check-scan-shift check-four-state check-idle-power check-streams check-handoff-sdc check-antenna-strict \
  check-spares

SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?= --record

# Both levels to GDS with the branch's views, and the netlists synthesized
# from this RTL, against which sign-off proves the patched layouts, then the
# sign-off command on each level, the branch first since the top reads its
# report. Both levels run, and the target fails if either failed. Each run
# records its figures in runs/signoff.csv.
signoff-levels: route-fde_top $(SYNTH_IHP)
	@status=0; \
	for level in fde_branch fde_top; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	exit $$status

# Then the hand-off views, which carry sign-off's extraction, and the
# project's checks of the routed die, every one of them also where another
# failed, three at a time, since the strict antenna deck runs on one core
# for most of an hour. The sign-off runs stay in their own recipe above, so
# that make -n prints them and runs nothing.
OWN_CHECK_JOBS ?= 3

signoff: signoff-levels
	@$(MAKE) --no-print-directory -k -j $(OWN_CHECK_JOBS) handoff own-checks

own-checks: $(OWN_CHECKS)

# Continuous integration, the test command of the README
ci:
	bash scripts/ci.sh

FORCE:
