# ===========================================================================
# checks_sim_tools.mk  Simulator commands of the scan and four-state checks
# ===========================================================================

CHECKS_SIM_POPPY   := poppy
CHECKS_SIM_THREADS := 4
CHECKS_SIM_LIMIT   := 1800

# Four states from an unknown start, the kit's functional models, no
# specify blocks. A run that passes its time limit ends with exit 124.
CHECKS_SIM_OPTIONS := -nospecify --threads $(CHECKS_SIM_THREADS) --build-threads $(CHECKS_SIM_THREADS)

# $(call checks_sim_run,TOP,SOURCES,PLUSARGS,LOG): one run, its exit status
checks_sim_run = timeout $(CHECKS_SIM_LIMIT) $(CHECKS_SIM_POPPY) sim $(CHECKS_SIM_OPTIONS) --top $(1) \
  $(2) $(3) > $(4) 2>&1
