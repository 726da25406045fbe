# ===========================================================================
# gatelevel_tools.mk  Simulator command of the gate-level workload runs
# ===========================================================================

POPPY         := poppy
POPPY_THREADS := 4
POPPY_LIMIT   := 1800

# Read only when a run's stamp is written
GATELEVEL_SIM_VERSION = $(shell $(POPPY) --version 2>/dev/null)

# The netlists run in four states from an unknown start, with the kits'
# functional models and no specify blocks. UNIT_DELAY is defined empty so
# that the sky130 cells switch without delay. A run that passes its time
# limit ends with exit 124.
GATELEVEL_OPTIONS := -nospecify +define+FUNCTIONAL +define+UNIT_DELAY= \
  --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS)

# $(call gatelevel_run,KIT,LOG): one bench run on the netlists of KIT
gatelevel_run = timeout $(POPPY_LIMIT) $(POPPY) sim $(GATELEVEL_OPTIONS) --top fde_gatelevel_top \
  $(GATELEVEL_MODELS.$(1)) $(GATELEVEL_NETLISTS.$(1)) $(GATELEVEL_BENCH) \
  $(GATELEVEL_PLUSARGS) > $(2) 2>&1
