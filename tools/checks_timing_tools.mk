# ===========================================================================
# checks_timing_tools.mk  Layout tool command of the static checks
# ===========================================================================

TIMING_CHECK_THREADS := 4

# $(call timing_check_run,LOG,SCRIPT): one session of the layout tool that
# stops on its first error
timing_check_run = laypnr -no_splash -threads $(TIMING_CHECK_THREADS) -log $(1) -exit $(2)
