# ===========================================================================
# unit.mk  Unit testbench runs of the core units
# ===========================================================================

# Included after tools/tools.mk, whose kit paths it uses
.PHONY: unit test-unit-outq-fault

UNIT_DIR     := $(BUILD)/unit
UNIT_TIMEOUT := 600

# ---------------------------------------------------------------------------
# Kit models
# ---------------------------------------------------------------------------

UNIT_CELLS := $(IHP_CELLS)/verilog/sg13g2_stdcell.v $(IHP_CELLS)/verilog/sg13g2_udp.v
UNIT_SRAMS := $(foreach macro,$(IHP_MACROS),$(IHP_SRAM)/verilog/$(macro).v) \
  $(IHP_SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(IHP_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

include tools/unit_tools.mk

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# Each run names its bench folder, top module and seed, the command that
# writes its vectors, its plusargs and kit models. The solver bench prints
# no verdict of its own, so the model check of its event log follows, and
# that check's closing line is the pass line.
UNIT_RUNS := branch branch_resets branch_radio_start covacc fft regs seq solver outq_seed1 outq_seed2 outq_seed3 outq_seed4 \
  mbist mbist_kit

unit.branch.bench    := branch
unit.branch.top      := tb_branch
unit.branch.seed     := 1
unit.branch.vectors  := python3 tests/unit/branch/gen_branch.py --model model --blocks 6 --seed 1 \
  --out $(UNIT_DIR)/branch
unit.branch.plusargs := +vectors=$(UNIT_DIR)/branch
unit.branch.models   := $(UNIT_CELLS) $(UNIT_SRAMS)

unit.branch_resets.bench    := branch
unit.branch_resets.top      := tb_branch
unit.branch_resets.seed     := 2
unit.branch_resets.vectors  := python3 tests/unit/branch/gen_branch.py --model model --blocks 6 --seed 2 \
  --resets --out $(UNIT_DIR)/branch_resets
unit.branch_resets.plusargs := +vectors=$(UNIT_DIR)/branch_resets
unit.branch_resets.models   := $(UNIT_CELLS) $(UNIT_SRAMS)

# Radio resets from the start cycle of blocks 1 and 3 on, while the early
# words wait for FFT stage 1
unit.branch_radio_start.bench    := branch
unit.branch_radio_start.top      := tb_branch
unit.branch_radio_start.seed     := 3
unit.branch_radio_start.vectors  := python3 tests/unit/branch/gen_branch.py --model model --blocks 6 --seed 3 \
  --radio-at-start --out $(UNIT_DIR)/branch_radio_start
unit.branch_radio_start.plusargs := +vectors=$(UNIT_DIR)/branch_radio_start
unit.branch_radio_start.models   := $(UNIT_CELLS) $(UNIT_SRAMS)

unit.covacc.bench    := covacc
unit.covacc.top      := tb_fde_covacc
unit.covacc.seed     := 1
unit.covacc.vectors  := python3 tests/unit/covacc/gen_covacc.py --blocks 12 --seed 1 --out $(UNIT_DIR)/covacc
unit.covacc.plusargs := +vectors=$(UNIT_DIR)/covacc
unit.covacc.models   := $(UNIT_CELLS)

unit.fft.bench    := fft
unit.fft.top      := tb_fde_fft
unit.fft.seed     := 1
unit.fft.vectors  := python3 tests/unit/fft/gen_vectors.py $(UNIT_DIR)/fft/vectors.hex 1
unit.fft.plusargs := +vectors=$(UNIT_DIR)/fft/vectors.hex +hold=25 +seed=1
unit.fft.models   := $(UNIT_CELLS) $(UNIT_SRAMS)

unit.regs.bench    := regs
unit.regs.top      := tb_fde_regs
unit.regs.seed     := 1
unit.regs.vectors  :=
unit.regs.plusargs :=
unit.regs.models   := $(UNIT_CELLS)

unit.seq.bench    := seq
unit.seq.top      := tb_fde_seq
unit.seq.seed     := 1
unit.seq.vectors  :=
unit.seq.plusargs :=
unit.seq.models   := $(UNIT_CELLS)

# Eight blocks take every refresh quarter twice; the bench alone runs four
unit.solver.bench    := solver
unit.solver.top      := tb_solver
unit.solver.seed     := 1
unit.solver.vectors  := python3 tests/unit/solver/gen_vectors.py --blocks 8 --seed 1 --out $(UNIT_DIR)/solver
unit.solver.plusargs := +vectors=$(UNIT_DIR)/solver +log=$(UNIT_DIR)/solver/events.log +blocks=8 +seed=1
unit.solver.models   := $(UNIT_CELLS)
unit.solver.check    := python3 tests/unit/solver/check_events.py --lanes 1 --vectors $(UNIT_DIR)/solver \
  --log $(UNIT_DIR)/solver/events.log --blocks 8
unit.solver.pass     := ^[1-9][0-9]* passed, 0 failed$$
unit.solver.pass_log := check.log

# The memory test on fault models that stand in for the kit's memories,
# then on the kit's own models, which plant no fault
UNIT_MBIST_MODELS := tests/unit/mbist/faulty_2p256x32.sv tests/unit/mbist/faulty_1p256x64.sv

unit.mbist.bench    := mbist
unit.mbist.top      := tb_fde_mbist
unit.mbist.seed     := 1
unit.mbist.vectors  :=
unit.mbist.plusargs :=
unit.mbist.models   := $(UNIT_MBIST_MODELS) $(UNIT_CELLS)

unit.mbist_kit.bench    := mbist
unit.mbist_kit.top      := tb_fde_mbist
unit.mbist_kit.seed     := 1
unit.mbist_kit.vectors  :=
unit.mbist_kit.plusargs := +kit
unit.mbist_kit.models   := $(UNIT_CELLS) $(UNIT_SRAMS)

# The product path, 64 blocks of 256 bins for each seed
UNIT_OUTQ_BLOCKS := 64

$(foreach seed,1 2 3 4,\
  $(eval unit.outq_seed$(seed).bench    := outq)\
  $(eval unit.outq_seed$(seed).top      := tb_fde_outq)\
  $(eval unit.outq_seed$(seed).seed     := $(seed))\
  $(eval unit.outq_seed$(seed).vectors  :=)\
  $(eval unit.outq_seed$(seed).plusargs := +seed=$(seed) +blocks=$(UNIT_OUTQ_BLOCKS))\
  $(eval unit.outq_seed$(seed).models   := $(UNIT_CELLS)))

# ---------------------------------------------------------------------------
# One run and its report
# ---------------------------------------------------------------------------

# $(call unit_step,DIR,COMMAND,LOG,NAME): run COMMAND unless an earlier step
# of the run failed, and add its exit code to the run's status
unit_step = grep -qs ' [1-9][0-9]*$$' $(1)/status.txt || \
  { $(2) > $(1)/$(3) 2>&1; echo "$(4) $$?" >> $(1)/status.txt; }

# $(call unit_verdict,RUN): the report, whose last line is the verdict. A
# run passes when every step exited with 0 and its log has the pass line.
unit_verdict = dir=$(UNIT_DIR)/$(1); \
  seconds=$$(echo "$$(cat $$dir/start.txt) $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
  failed=$$(grep -m 1 ' [1-9][0-9]*$$' $$dir/status.txt); \
  pass_line=$$(grep -E -m 1 '$(unit.$(1).pass)' $$dir/$(unit.$(1).pass_log)); \
  { echo "run      $(1)"; \
    echo "bench    tests/unit/$(unit.$(1).bench) ($(unit.$(1).top)), seed $(unit.$(1).seed)"; \
    echo "plusargs $(strip $(unit.$(1).plusargs))"; \
    echo "seconds  $$seconds"; \
    cat $$dir/status.txt; \
    grep -E '^(PASS|FAIL)|bench: |passed, ' $$dir/$(unit.$(1).pass_log); \
    if [ -n "$$failed" ]; then echo "FAIL unit $(1): $$failed, see $$dir"; \
    elif [ -z "$$pass_line" ]; then echo "FAIL unit $(1): no pass line in $$dir/$(unit.$(1).pass_log)"; \
    else echo "PASS unit $(1): $$seconds s, $$pass_line"; fi; } > $$dir/report.txt; \
  tail -1 $$dir/report.txt

define unit_rules
unit.$(1).sources  := $(call file_list,tests/unit/$(unit.$(1).bench)/files.f) $(unit.$(1).models)
unit.$(1).simulate := timeout $(UNIT_TIMEOUT) $$(call unit_sim,$(unit.$(1).top),$(unit.$(1).seed),\
  $$(unit.$(1).sources),$(unit.$(1).plusargs))
unit.$(1).pass     ?= ^PASS
unit.$(1).pass_log ?= sim.log

$(UNIT_DIR)/$(1)/report.txt: FORCE
	@rm -rf $(UNIT_DIR)/$(1)
	@mkdir -p $(UNIT_DIR)/$(1)
	@echo "unit: $(1)"
	@date +%s.%N > $(UNIT_DIR)/$(1)/start.txt
	@$$(if $$(unit.$(1).vectors),$$(call unit_step,$(UNIT_DIR)/$(1),$$(unit.$(1).vectors),vectors.log,vectors))
	@$$(call unit_step,$(UNIT_DIR)/$(1),$$(unit.$(1).simulate),sim.log,simulation)
	@$$(if $$(unit.$(1).check),$$(call unit_step,$(UNIT_DIR)/$(1),$$(unit.$(1).check),check.log,model check))
	@$$(call unit_verdict,$(1))
endef

$(foreach run,$(UNIT_RUNS),$(eval $(call unit_rules,$(run))))

# One run alone, failing as the run fails
.PHONY: $(addprefix unit-,$(UNIT_RUNS))
$(foreach run,$(UNIT_RUNS),$(eval unit-$(run): $(UNIT_DIR)/$(run)/report.txt ; @tail -1 $$< | grep -q '^PASS'))

# ---------------------------------------------------------------------------
# All runs
# ---------------------------------------------------------------------------

UNIT_REPORTS := $(foreach run,$(UNIT_RUNS),$(UNIT_DIR)/$(run)/report.txt)

unit: $(UNIT_REPORTS)
	@for report in $(UNIT_REPORTS); do tail -1 $$report; done > $(UNIT_DIR)/summary.txt
	@cat $(UNIT_REPORTS) | awk '/^seconds/ {total += $$2} END {printf "unit: %.1f s in all\n", total}'
	@echo "unit: $$(grep -c '^PASS' $(UNIT_DIR)/summary.txt) of $(words $(UNIT_RUNS)) runs passed"
	@! grep -v '^PASS' $(UNIT_DIR)/summary.txt

# ---------------------------------------------------------------------------
# Latency check on faulty output queues
# ---------------------------------------------------------------------------

# Each copy adds one cycle between the sum and the port. The target passes
# only when the bench fails on its latency assertion for every copy.
UNIT_FAULTS      := bypass delay
UNIT_FAULT_DIR   := $(UNIT_DIR)/outq_fault
UNIT_FAULT_FILES := $(filter-out rtl/fde_outq.v,$(call file_list,tests/unit/outq/files.f))

# Run in the recipe's loop, where dir is the copy's folder
UNIT_FAULT_RUN    = timeout $(UNIT_TIMEOUT) \
  $(call unit_sim,tb_fde_outq,1,$(UNIT_FAULT_FILES) $$dir/fde_outq.v $(UNIT_CELLS),+seed=1 +blocks=8)

test-unit-outq-fault:
	@rm -rf $(UNIT_FAULT_DIR)
	@mkdir -p $(UNIT_FAULT_DIR)
	@for fault in $(UNIT_FAULTS); do \
	  dir=$(UNIT_FAULT_DIR)/$$fault; \
	  python3 tests/unit/outq/gen_fault.py $$fault rtl/fde_outq.v $$dir/fde_outq.v || exit 1; \
	  $(UNIT_FAULT_RUN) > $$dir/sim.log 2>&1; \
	  status=$$?; \
	  latency=$$(grep -m 1 'LATENCY bin' $$dir/sim.log); \
	  if [ $$status -eq 0 ]; then \
	    echo "FAIL test-unit-outq-fault: the bench passed the $$fault copy" | tee -a $(UNIT_FAULT_DIR)/report.txt; \
	    exit 1; \
	  elif [ -z "$$latency" ]; then \
	    echo "FAIL test-unit-outq-fault: the $$fault copy failed without a latency error, see $$dir/sim.log" \
	      | tee -a $(UNIT_FAULT_DIR)/report.txt; \
	    exit 1; \
	  fi; \
	  echo "outq $$fault copy, exit $$status: $$latency" | tee -a $(UNIT_FAULT_DIR)/report.txt; \
	done
	@echo "PASS test-unit-outq-fault: the latency assertion failed on every faulty copy" \
	  | tee -a $(UNIT_FAULT_DIR)/report.txt

# ---------------------------------------------------------------------------
# Requests that meet, on faulty copies
# ---------------------------------------------------------------------------

# gen_fault.py of the regs and seq benches writes copies of the RTL, each
# breaking the outcome of one or two cases of the interface's table. The
# target passes only when the bench fails on every copy with an error of
# each case that the copy names. The regs bench runs its directed cases
# alone.
UNIT_CASE_BENCHES   := regs seq
UNIT_CASE_FAULT_DIR := $(UNIT_DIR)/cases_fault
unit_case_top.regs  := tb_fde_regs
unit_case_top.seq   := tb_fde_seq
unit_case_args.regs := +transfers=0
unit_case_args.seq  :=

# Run in the recipe's loop, where files holds the bench's sources with the
# copy in place of its original
UNIT_CASE_RUN = timeout $(UNIT_TIMEOUT) $(call unit_sim,$(unit_case_top.$(1)),1,$$files $(UNIT_CELLS),$(unit_case_args.$(1)))

.PHONY: test-unit-cases-fault

test-unit-cases-fault:
	@rm -rf $(UNIT_CASE_FAULT_DIR)
	@mkdir -p $(UNIT_CASE_FAULT_DIR)
	@$(foreach bench,$(UNIT_CASE_BENCHES),\
	  python3 tests/unit/$(bench)/gen_fault.py --list > $(UNIT_CASE_FAULT_DIR)/$(bench).list || exit 1; \
	  while read fault source cases; do \
	    dir=$(UNIT_CASE_FAULT_DIR)/$(bench)/$$fault; \
	    copy=$$dir/$$(basename $$source); \
	    python3 tests/unit/$(bench)/gen_fault.py $$fault $$copy || exit 1; \
	    files="$$(sed -e '/^\/\//d' -e '/^[[:space:]]*$$/d' tests/unit/$(bench)/files.f | grep -vx $$source) $$copy"; \
	    $(call UNIT_CASE_RUN,$(bench)) > $$dir/sim.log 2>&1 < /dev/null; \
	    status=$$?; \
	    if [ $$status -eq 0 ]; then \
	      echo "FAIL test-unit-cases-fault: the $(bench) bench passed the $$fault copy" \
	        | tee -a $(UNIT_CASE_FAULT_DIR)/report.txt; \
	      exit 1; \
	    fi; \
	    for case in $$cases; do \
	      line=$$(grep -m 1 -E "ERROR.*CASE $$case[: ]" $$dir/sim.log); \
	      if [ -z "$$line" ]; then \
	        echo "FAIL test-unit-cases-fault: the $$fault copy failed without an error of case $$case, see $$dir/sim.log" \
	          | tee -a $(UNIT_CASE_FAULT_DIR)/report.txt; \
	        exit 1; \
	      fi; \
	      echo "$(bench) $$fault copy, exit $$status: $$(echo "$$line" | sed -e 's/^.*CASE /CASE /')" \
	        | tee -a $(UNIT_CASE_FAULT_DIR)/report.txt; \
	    done; \
	  done < $(UNIT_CASE_FAULT_DIR)/$(bench).list; )
	@echo "PASS test-unit-cases-fault: every faulty copy failed the case that it breaks" \
	  | tee -a $(UNIT_CASE_FAULT_DIR)/report.txt

# ---------------------------------------------------------------------------
# Memory test on faulty copies of the controller and compare
# ---------------------------------------------------------------------------

# gen_fault.py writes copies of fde_mbist and fde_mbist_port, each naming
# the cases that it breaks. The target passes only when the bench fails on
# every copy with an error of each case named.
UNIT_MBIST_FAULT_DIR := $(UNIT_DIR)/mbist_fault

# Run in the recipe's loop, where files holds the bench's sources with the
# copy in place of its original
UNIT_MBIST_FAULT_RUN = timeout $(UNIT_TIMEOUT) \
  $(call unit_sim,tb_fde_mbist,1,$$files $(UNIT_MBIST_MODELS) $(UNIT_CELLS),)

.PHONY: test-unit-mbist-fault

test-unit-mbist-fault:
	@rm -rf $(UNIT_MBIST_FAULT_DIR)
	@mkdir -p $(UNIT_MBIST_FAULT_DIR)
	@python3 tests/unit/mbist/gen_fault.py --list > $(UNIT_MBIST_FAULT_DIR)/faults.list || exit 1; \
	while read fault source cases; do \
	  dir=$(UNIT_MBIST_FAULT_DIR)/$$fault; \
	  copy=$$dir/$$(basename $$source); \
	  python3 tests/unit/mbist/gen_fault.py $$fault $$copy || exit 1; \
	  files="$$(sed -e '/^\/\//d' -e '/^[[:space:]]*$$/d' tests/unit/mbist/files.f | grep -vx $$source) $$copy"; \
	  $(UNIT_MBIST_FAULT_RUN) > $$dir/sim.log 2>&1 < /dev/null; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "FAIL test-unit-mbist-fault: the mbist bench passed the $$fault copy" \
	      | tee -a $(UNIT_MBIST_FAULT_DIR)/report.txt; \
	    exit 1; \
	  fi; \
	  for case in $$cases; do \
	    line=$$(grep -m 1 -E "ERROR.*CASE $$case[: ]" $$dir/sim.log); \
	    if [ -z "$$line" ]; then \
	      echo "FAIL test-unit-mbist-fault: the $$fault copy failed without an error of case $$case, see $$dir/sim.log" \
	        | tee -a $(UNIT_MBIST_FAULT_DIR)/report.txt; \
	      exit 1; \
	    fi; \
	    echo "mbist $$fault copy, exit $$status: $$(echo "$$line" | sed -e 's/^.*CASE /CASE /')" \
	      | tee -a $(UNIT_MBIST_FAULT_DIR)/report.txt; \
	  done; \
	done < $(UNIT_MBIST_FAULT_DIR)/faults.list
	@echo "PASS test-unit-mbist-fault: every faulty copy failed the cases that it breaks" \
	  | tee -a $(UNIT_MBIST_FAULT_DIR)/report.txt

# ---------------------------------------------------------------------------
# Branch bench on faulty copies
# ---------------------------------------------------------------------------

# gen_fault.py of the branch bench writes copies of the branch units, each
# naming the run that it must fail, which is branch_radio_start for every
# copy so far. The target passes only when the bench fails on every copy
# with an error of a checked block.
UNIT_BRANCH_FAULT_DIR := $(UNIT_DIR)/branch_fault

.PHONY: test-unit-branch-fault

test-unit-branch-fault:
	@rm -rf $(UNIT_BRANCH_FAULT_DIR)
	@mkdir -p $(UNIT_BRANCH_FAULT_DIR)
	@python3 tests/unit/branch/gen_fault.py --list > $(UNIT_BRANCH_FAULT_DIR)/faults.list || exit 1; \
	while read fault source run; do \
	  dir=$(UNIT_BRANCH_FAULT_DIR)/$$fault; \
	  copy=$$dir/$$(basename $$source); \
	  python3 tests/unit/branch/gen_fault.py $$fault $$copy || exit 1; \
	  $(subst $(UNIT_DIR)/branch_radio_start,$$dir,$(unit.branch_radio_start.vectors)) > $$dir/vectors.log 2>&1 || exit 1; \
	  files="$$(sed -e '/^\/\//d' -e '/^[[:space:]]*$$/d' tests/unit/branch/files.f | grep -vx $$source) $$copy"; \
	  timeout $(UNIT_TIMEOUT) $(call unit_sim,tb_branch,$(unit.branch_radio_start.seed),$$files $(UNIT_CELLS) $(UNIT_SRAMS),+vectors=$$dir) \
	    > $$dir/sim.log 2>&1 < /dev/null; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "FAIL test-unit-branch-fault: the branch bench passed the $$fault copy" \
	      | tee -a $(UNIT_BRANCH_FAULT_DIR)/report.txt; \
	    exit 1; \
	  fi; \
	  line=$$(grep -m 1 -E '^ERROR block [0-9]+' $$dir/sim.log); \
	  if [ -z "$$line" ]; then \
	    echo "FAIL test-unit-branch-fault: the $$fault copy failed without an error of a block, see $$dir/sim.log" \
	      | tee -a $(UNIT_BRANCH_FAULT_DIR)/report.txt; \
	    exit 1; \
	  fi; \
	  echo "branch $$fault copy on run $$run, exit $$status: $$line" | tee -a $(UNIT_BRANCH_FAULT_DIR)/report.txt; \
	done < $(UNIT_BRANCH_FAULT_DIR)/faults.list
	@echo "PASS test-unit-branch-fault: every faulty copy failed the run that it names" \
	  | tee -a $(UNIT_BRANCH_FAULT_DIR)/report.txt
