# ===========================================================================
# unit_tools.mk  Simulator command of the unit testbench runs
# ===========================================================================

UNIT_SIMULATOR := poppy
UNIT_THREADS   := 4

# Four states, with the kit's cell and memory models and no specify blocks.
# The simulator exits with 1 on $error or a failed assertion.
UNIT_SIM_OPTIONS := -nospecify --threads $(UNIT_THREADS) --build-threads $(UNIT_THREADS)

# $(call unit_sim,TOP,SEED,FILES,PLUSARGS): compile and run one bench
unit_sim = $(UNIT_SIMULATOR) sim $(UNIT_SIM_OPTIONS) --top $(1) --seed $(2) $(3) $(4)
