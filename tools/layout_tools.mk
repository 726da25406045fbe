# ===========================================================================
# layout_tools.mk  Place-and-route command of the layout stages
# ===========================================================================

LAYOUT_THREADS ?= 4

# $(call layout_run,LOG,SCRIPT): runs a layout script and stops on its first error
layout_run = laypnr -no_splash -threads $(LAYOUT_THREADS) -log $(1) -exit $(2)
