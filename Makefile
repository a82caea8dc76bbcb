# Artesian-SEQ build

SHELL := /bin/bash
BUILD ?= build

.PHONY: all synth place ci ci-bench ci-mutants ci-a1-bench clean handoff

all: place

include tools/tools.mk
include tb/tb.mk
include model/murphi/model.mk
include flow/slice.mk
include flow/top.mk
include flow/eco.mk
include eco/eco.mk
include flow/a1.mk
include flow/tree_report.mk
include flow/recovery.mk
include checks/checks.mk
include flow/handoff.mk

synth: slice-synth top-synth

place: slice-place slice-report top-place top-report

# Sign-off's lock, design, bench and coverage checks on the RTL
ci-bench:
	signoff run signoff/seq_top.toml -j 4 --only lock,design,bench,coverage --out $(BUILD)/ci/bench

# Sign-off's mutants on the RTL
ci-mutants:
	signoff run signoff/seq_top.toml -j 8 --only mutants --out $(BUILD)/ci/mutants

# Sign-off's lock, design and bench checks on A1's patched copy
ci-a1-bench: top-a1-src
	signoff run signoff/seq_top_a1.toml -j 4 --only lock,design,bench --out $(BUILD)/ci/a1_bench

# Every CI step, in order, counted at the end
CI_STEPS := ci-bench bench bench-fourstate ci-mutants ci-a1-bench slice-ci top-early

ci:
	@mkdir -p $(BUILD)/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); tail -n 3 $(BUILD)/ci/$$step.log; \
	  else \
	    failed=$$((failed + 1)); tail -n 40 $(BUILD)/ci/$$step.log; echo "failed: $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)/*
