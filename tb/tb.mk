# Testbench targets

TB_BUILD ?= $(BUILD)/tb
TB_SOURCES ?= .
TB_RUNS := workload pairs latency window gaps restart backpressure apb reset_core reset_apb reset_both far_edge \
           reset_powerup
TB_PERIOD_NS := 1.176
TB_RANDOM_STARTS := 1 2 3
TB_FILES = $(wildcard $(TB_SOURCES)/model/cells/*.sv) $(TB_SOURCES)/rtl/seq_pkg.sv \
           $(filter-out $(TB_SOURCES)/rtl/seq_pkg.sv,$(wildcard $(TB_SOURCES)/rtl/*.sv)) \
           $(TB_SOURCES)/model/seq_model_pkg.sv $(TB_SOURCES)/tb/seq_tb.sv

# Let the bench look inside the design for its covers and the power-up state. Sign-off builds the bench without
# it, because its rules keep a bench at the design's ports.
TB_DEFINES := +define+SEQ_TB_PROBES

.PHONY: bench bench-fourstate bench-random

# Summarize the run logs in $(1), failing when any run failed
define tb_summary
	@passed=0; failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(1)/$$run.log; \
	  if [ -f $$log ] && [ "$$(cat $$log.rc)" = 0 ] \
	     && [ "$$(grep -v -E '^- |^FIGURE ' $$log | grep -v '^\s*$$' | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q -E 'BENCH FAIL|%Error|%Fatal|^ERROR|[Aa]ssertion failed' $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "failed: $$run ($$log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# Build the bench once, then run every run from the project's root; each run's seed also sets the phase of pclk
bench:
	@mkdir -p $(TB_BUILD)/verilator $(TB_BUILD)/logs
	@printf '%s\n' $(TB_DEFINES) $(TB_FILES) > $(TB_BUILD)/files.f
	@echo "building the bench"
	@$(SIM_VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 -f $(TB_BUILD)/files.f \
	  --top-module seq_tb -Mdir $(TB_BUILD)/verilator -o seq_tb > $(TB_BUILD)/logs/build.log 2>&1 \
	  || { tail -n 30 $(TB_BUILD)/logs/build.log; exit 1; }
	@start=$$(date +%s.%N); seed=0; \
	for run in $(TB_RUNS); do \
	  begin=$$(date +%s.%N); seed=$$((seed + 1)); \
	  timeout 120 $(TB_BUILD)/verilator/seq_tb +test=$$run +seed=$$seed +period_ns=$(TB_PERIOD_NS) \
	    > $(TB_BUILD)/logs/$$run.log 2>&1; echo $$? > $(TB_BUILD)/logs/$$run.log.rc; \
	  printf '%-14s %6.2f s  %s\n' $$run $$(echo "$$(date +%s.%N) - $$begin" | bc) \
	    "$$(grep -E '^BENCH ' $(TB_BUILD)/logs/$$run.log | tail -n 1)"; \
	done; \
	printf 'all runs %.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc)
	$(call tb_summary,$(TB_BUILD)/logs)

# The same runs in the four-state simulator
bench-fourstate:
	@mkdir -p $(TB_BUILD)/fourstate
	@printf '%s\n' $(TB_DEFINES) $(TB_FILES) > $(TB_BUILD)/files.f
	@seed=0; \
	for run in $(TB_RUNS); do \
	  begin=$$(date +%s.%N); seed=$$((seed + 1)); \
	  timeout 900 $(SIM_FOURSTATE) -f $(TB_BUILD)/files.f $(SIM_FOURSTATE_TOP) seq_tb $(SIM_FOURSTATE_THREADS) \
	    +test=$$run +seed=$$seed +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/fourstate/$$run.log 2>&1; \
	  echo $$? > $(TB_BUILD)/fourstate/$$run.log.rc; \
	  printf '%-14s %6.2f s  %s\n' $$run $$(echo "$$(date +%s.%N) - $$begin" | bc) \
	    "$$(grep -E '^BENCH ' $(TB_BUILD)/fourstate/$$run.log | tail -n 1)"; \
	done
	$(call tb_summary,$(TB_BUILD)/fourstate)

# Both resets from a random start state of the design, in the four-state simulator
bench-random:
	@mkdir -p $(TB_BUILD)/random
	@printf '%s\n' $(TB_DEFINES) $(TB_FILES) > $(TB_BUILD)/files.f
	@failed=0; \
	for start in $(TB_RANDOM_STARTS); do \
	  log=$(TB_BUILD)/random/reset_both.$$start.log; \
	  timeout 900 $(SIM_FOURSTATE) -f $(TB_BUILD)/files.f $(SIM_FOURSTATE_TOP) seq_tb $(SIM_FOURSTATE_THREADS) \
	    $(call SIM_FOURSTATE_RANDOM,$$start) +test=reset_both +seed=$$start +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  rc=$$?; \
	  verdict="$$(grep -v -E '^- |^FIGURE ' $$log | grep -v '^\s*$$' | tail -n 1)"; \
	  echo "random start $$start: $$verdict, exit $$rc, $$(grep -c -E '^ERROR|[Aa]ssertion failed' $$log) error lines"; \
	  [ $$rc = 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal|^ERROR|[Aa]ssertion failed' $$log \
	    || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]
