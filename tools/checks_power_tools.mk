# ===========================================================================
# checks_power_tools.mk  Simulator and layout commands of the power check
# ===========================================================================

POWER_THREADS := 4

# The routed netlists run in four states from an unknown start, with the
# kit's functional models and no specify blocks
POWER_SIM_OPTIONS := -nospecify --threads $(POWER_THREADS) --build-threads $(POWER_THREADS)

# $(call power_sim,PLUSARGS,LOG): one bench run with its activity window
power_sim = poppy sim $(POWER_SIM_OPTIONS) --top fde_power_top \
  $(POWER_MODELS) $(POWER_NETLISTS) $(POWER_BENCH) $(1) > $(2) 2>&1

# $(call power_layout,LOG,SCRIPT): one analysis session of the layout tool
power_layout = laypnr -no_splash -threads $(POWER_THREADS) -log $(1) -exit $(2)
