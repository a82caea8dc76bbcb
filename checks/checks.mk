# Own sign-off checks

CHECKS_BUILD := $(BUILD)/checks
CHECK_THREADS := 4
CHECK_TIMEOUT := 1800

.PHONY: signoff signoff-build signoff-slice signoff-top own-scan-slice own-scan-top own-reset-x \
        own-flat-timing own-skew own-layout-slice own-layout-top own-clock-slew own-spares

# Judge a check's log by its exit status and its last verdict line
# $(1) log, $(2) verdict word
define judge_log
	@status=$$(cat $(1).rc); verdict=$$(grep -E '^$(2) (PASS|FAIL)' $(1) | tail -n 1); \
	  if [ "$$status" = 0 ] && [ "$${verdict#$(2) PASS}" != "$$verdict" ]; then echo "$$verdict"; \
	  else echo "$${verdict:-$(2) FAIL: the run ended with status $$status and no verdict}"; exit 1; fi
endef

# Cell models for the netlist simulations, written from the kit's Liberty.
# The clock gate and the bank come from the project's own models, because
# Liberty gives no function for them.
CELL_MODELS := $(CHECKS_BUILD)/cells/cells.v
CELL_LIBS := $(filter-out $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MACRO_LIB),$(SS_LIBS))

CELL_MODELS_SCRIPT := read_liberty -ignore_miss_func $(CELL_LIBS); write_verilog -noattr $(CELL_MODELS)

$(CELL_MODELS).sig: FORCE
	$(call signature,$(CELL_LIBS),$(CELL_MODELS_SCRIPT))

$(CELL_MODELS): $(CELL_MODELS).sig
	@mkdir -p $(dir $@)
	@echo "cell models from Liberty"
	@yosys -q -p "$(CELL_MODELS_SCRIPT)" > $(dir $@)yosys.log 2>&1 || { tail -n 20 $(dir $@)yosys.log; exit 1; }

# Scan shift through every chain of a final netlist, with the chain
# lengths and inversions traced from the netlist itself
# $(1) level, $(2) netlists, the slice's first, $(3) defines
SCAN_BUILD := $(CHECKS_BUILD)/scan
SCAN_SIM_FILES = $(CELL_MODELS) $(wildcard model/cells/*.sv) checks/scan_shift_tb.sv

define scan_shift
	@rm -rf $(SCAN_BUILD)/$(1)
	@mkdir -p $(SCAN_BUILD)/$(1)
	@for file in $(2); do test -f $$file || { echo "SCAN FAIL: cannot run, no $$file"; exit 1; }; done
	@python3 checks/scan_chains.py $(2) $(SCAN_BUILD)/$(1)/chains.svh
	@echo "building the $(1) netlist simulation"
	@$(SIM_VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	  --build-jobs $(CHECK_THREADS) --timescale 1ns/1ps $(3) $(SCAN_SIM_FILES) $(2) +incdir+$(SCAN_BUILD)/$(1) \
	  --top-module scan_shift_tb -Mdir $(SCAN_BUILD)/$(1)/obj -o scan_shift_tb > $(SCAN_BUILD)/$(1)/build.log 2>&1 \
	  || { tail -n 30 $(SCAN_BUILD)/$(1)/build.log; echo "SCAN FAIL: the simulation did not build"; exit 1; }
	@timeout $(CHECK_TIMEOUT) $(SCAN_BUILD)/$(1)/obj/scan_shift_tb +verilator+rand+reset+2 \
	  > $(SCAN_BUILD)/$(1)/run.log 2>&1; echo $$? > $(SCAN_BUILD)/$(1)/run.log.rc
	@grep -E '^(shifting|chain) ' $(SCAN_BUILD)/$(1)/run.log || true
	$(call judge_log,$(SCAN_BUILD)/$(1)/run.log,SCAN)
endef

SLICE_FINAL_NETLIST := $(SLICE_BUILD)/11_final.v
TOP_FINAL_NETLIST := $(TOP_BUILD)/11_final.v

own-scan-slice: $(CELL_MODELS)
	$(call scan_shift,slice,$(SLICE_FINAL_NETLIST))

own-scan-top: $(CELL_MODELS)
	$(call scan_shift,top,$(SLICE_FINAL_NETLIST) $(TOP_FINAL_NETLIST),-DSCAN_TOP)

# Control outputs of the top's RTL after reset, from an unknown start, in
# the four-state simulator
RESET_X_BUILD := $(CHECKS_BUILD)/reset_x

own-reset-x:
	@mkdir -p $(RESET_X_BUILD)
	@printf '%s\n' $(wildcard model/cells/*.sv) rtl/seq_pkg.sv $(filter-out rtl/seq_pkg.sv,$(wildcard rtl/*.sv)) \
	  checks/reset_x_tb.sv > $(RESET_X_BUILD)/files.f
	@echo "four-state simulation of the top's RTL from an unknown start"
	@timeout $(CHECK_TIMEOUT) $(SIM_FOURSTATE) -f $(RESET_X_BUILD)/files.f $(SIM_FOURSTATE_TOP) reset_x_tb \
	  $(SIM_FOURSTATE_THREADS) > $(RESET_X_BUILD)/run.log 2>&1; echo $$? > $(RESET_X_BUILD)/run.log.rc
	@grep -E '^(start|core|APB|checking|cycle|unknown) ' $(RESET_X_BUILD)/run.log || true
	$(call judge_log,$(RESET_X_BUILD)/run.log,RESET X)

# Flat timing of the top's final netlist with the six slices' own, each
# level with its own parasitics, from the sign-off runs of both levels
FLAT_BUILD ?= $(CHECKS_BUILD)/flat
FLAT_TOP_DIR ?= $(BUILD)/signoff/seq_top
FLAT_SLICE_DIR ?= $(BUILD)/signoff/seq_slice
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/layout/final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_DIR)/layout/final.v
FLAT_TOP_SPEF_SS ?= $(FLAT_TOP_DIR)/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(FLAT_TOP_DIR)/parasitics/FF.spef
FLAT_SLICE_SPEF_SS ?= $(FLAT_SLICE_DIR)/parasitics/SS.spef
FLAT_SLICE_SPEF_FF ?= $(FLAT_SLICE_DIR)/parasitics/FF.spef
FLAT_LIBS_SS = $(SS_LIBS)
FLAT_LIBS_FF = $(FF_LIBS)
FLAT_SDC ?= seq_top
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
CHECK_PNR_FLAGS = $(filter-out -threads $(TOOL_THREADS),$(PNR_FLAGS)) -threads $(CHECK_THREADS)

own-flat-timing:
	@rm -rf $(FLAT_BUILD)/reports
	@mkdir -p $(FLAT_BUILD)/reports
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    session=$${mode}_$$corner; \
	    case $$corner in SS) libs="$(FLAT_LIBS_SS)"; top_spef=$(FLAT_TOP_SPEF_SS); slice_spef=$(FLAT_SLICE_SPEF_SS);; \
	                     FF) libs="$(FLAT_LIBS_FF)"; top_spef=$(FLAT_TOP_SPEF_FF); slice_spef=$(FLAT_SLICE_SPEF_FF);; esac; \
	    echo "flat session $$session"; \
	    CHECK_THREADS=$(CHECK_THREADS) FLAT_MODE=$$mode FLAT_CORNER=$$corner REPORT_DIR=$(FLAT_BUILD)/reports \
	    LIB_FILES="$$libs" TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$$top_spef \
	    SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$$slice_spef SDC=sdc/$(FLAT_SDC)_$$mode.sdc \
	    timeout $(CHECK_TIMEOUT) $(PNR) $(CHECK_PNR_FLAGS) -log $(FLAT_BUILD)/$$session.log checks/flat_timing.tcl \
	      > /dev/null 2>&1; status=$$?; \
	    verdict=$$(grep -E '^FLAT TIMING (PASS|FAIL)' $(FLAT_BUILD)/$$session.log | tail -n 1); \
	    echo "  $${verdict:-FLAT TIMING FAIL: $$session ended with status $$status and no verdict}"; \
	    if [ $$status -ne 0 ] || [ "$${verdict#FLAT TIMING PASS}" = "$$verdict" ]; then failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "FLAT TIMING PASS: every mode at SS and FF"; \
	else echo "FLAT TIMING FAIL: $$failed of 4 sessions missed or did not run"; exit 1; fi

# Skew within each slice and across its boundary, from the clock arrivals
# that the flat sessions wrote
FLAT_ARRIVALS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/reports/$(mode)_$(corner).arrivals))

own-skew: $(CELL_MODELS)
	@for file in $(FLAT_ARRIVALS) $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST); do \
	  test -f $$file || { echo "CLOCK SKEW FAIL: cannot run, no $$file"; exit 1; }; done
	python3 checks/clock_skew.py $(CELL_MODELS) $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_ARRIVALS)

# SLVT share, hold buffers, outline, pin sides and channels of each final
# layout
own-layout-slice:
	@test -f $(SLICE_BUILD)/11_final.def || { echo "SLICE LAYOUT TARGETS FAIL: cannot run, no $(SLICE_BUILD)/11_final.def"; exit 1; }
	python3 checks/layout_targets.py slice $(SLICE_BUILD)/11_final.def $(KIT_LEFS)

own-layout-top:
	@test -f $(TOP_BUILD)/11_final.def || { echo "TOP LAYOUT TARGETS FAIL: cannot run, no $(TOP_BUILD)/11_final.def"; exit 1; }
	python3 checks/layout_targets.py top $(TOP_BUILD)/11_final.def $(TOP_LEFS)

# Spare cells of each final layout: every spare placed, tied and unused,
# or, with a patch's list of used spares, those connected as listed and the
# rest still tied and unused; and at the top the revision code's tie cells
# side by side
SPARE_SLICE_DEF ?= $(SLICE_BUILD)/11_final.def
SPARE_TOP_DEF ?= $(TOP_BUILD)/11_final.def
SPARE_TOP_USED ?=

# $(1) level, $(2) DEF, $(3) the placement stage's cluster report, $(4) LEF
# files, $(5) list of used spares, if any
define spare_check
	@for file in $(2) $(3) $(5); do test -f $$file || { echo "SPARE CELLS FAIL: cannot run, no $$file"; exit 1; }; done
	python3 checks/spare_cells.py $(1) $(2) $(3) $(4) $(if $(5),--used $(5))
endef

own-spares:
	$(call spare_check,slice,$(SPARE_SLICE_DEF),$(SLICE_BUILD)/reports/spare_clusters.rpt,$(KIT_LEFS))
	$(call spare_check,top,$(SPARE_TOP_DEF),$(TOP_BUILD)/reports/spare_clusters.rpt,$(TOP_LEFS),$(SPARE_TOP_USED))

# Slew of every pin of one level at each mode and corner, from its final
# netlist and parasitics, appended to a recipe line that sets failed=0.
# Clock pins are held to the SDC's clock-path limit, which sign-off's timer
# replaces with the data-path limit wherever the clock is propagated.
# $(1) design, $(2) netlist, $(3) folder of the corners' SPEF, $(4) SDC
# prefix, $(5) extra Liberty of each corner, as a pattern with CORNER in it,
# $(6) cells of hard blocks, $(7) data-pin limit in ps, or empty where
# sign-off holds data pins, $(8) log folder
SLEW_CORNERS := SS TT FF
SLEW_LIBS_SS = $(SS_LIBS)
SLEW_LIBS_TT = $(CORNER_LIBS_tt)
SLEW_LIBS_FF = $(FF_LIBS)

define slew_sessions
mkdir -p $(8); \
	for mode in func shift; do \
	  for corner in $(SLEW_CORNERS); do \
	    case $$corner in SS) libs="$(SLEW_LIBS_SS)";; TT) libs="$(SLEW_LIBS_TT)";; FF) libs="$(SLEW_LIBS_FF)";; esac; \
	    extra=$$(echo "$(5)" | sed "s/CORNER/$$(echo $$corner | tr A-Z a-z)/g"); \
	    log=$(8)/$${mode}_$$corner.log; \
	    rm -f $$log; \
	    CHECK_THREADS=$(CHECK_THREADS) SLEW_TOP=$(1) SLEW_MODE=$$mode SLEW_CORNER=$$corner \
	    DATA_LIMIT_PS="$(7)" BLOCK_CELLS="$(6)" LIB_FILES="$$libs $$extra" NETLIST=$(2) \
	    SPEF=$(3)/$$corner.spef SDC=sdc/$(4)_$$mode.sdc \
	    timeout $(CHECK_TIMEOUT) $(PNR) $(CHECK_PNR_FLAGS) -log $$log checks/slew_limits.tcl > /dev/null 2>&1; status=$$?; \
	    verdict=$$(grep -E '^SLEW (PASS|FAIL)' $$log 2> /dev/null | tail -n 1); \
	    grep -E '^clock pins: ' $$log 2> /dev/null | sed 's/^/  $(1) '$$mode' '$$corner' /'; \
	    echo "  $${verdict:-SLEW FAIL: $(1) $$mode $$corner ended with status $$status and no verdict}"; \
	    if [ $$status -ne 0 ] || [ "$${verdict#SLEW PASS}" = "$$verdict" ]; then failed=$$((failed + 1)); fi; \
	  done; \
	done
endef

# The limit that the sessions of the log folders $(1) read from the SDC
slew_clock_limit = $$(sed -n 's/^clock-path limit: \([0-9.]*\) ps.*/\1/p' $(addsuffix /*.log,$(1)) | sort -u | paste -s -d /)

# Clock-path slew of each A0 level, from the sign-off runs' layouts
CLOCK_SLEW_BUILD ?= $(CHECKS_BUILD)/clock_slew
CLOCK_SLEW_SLICE_DIR ?= $(BUILD)/signoff/seq_slice
CLOCK_SLEW_SLICE_NETLIST ?= $(CLOCK_SLEW_SLICE_DIR)/layout/final.v
CLOCK_SLEW_SLICE_SPEF ?= $(CLOCK_SLEW_SLICE_DIR)/parasitics
CLOCK_SLEW_TOP_DIR ?= $(BUILD)/signoff/seq_top
CLOCK_SLEW_TOP_NETLIST ?= $(CLOCK_SLEW_TOP_DIR)/layout/final.v
CLOCK_SLEW_TOP_SPEF ?= $(CLOCK_SLEW_TOP_DIR)/parasitics
CLOCK_SLEW_TOP_VIEWS ?= $(TOP_VIEWS)

own-clock-slew:
	@failed=0; \
	$(call slew_sessions,seq_slice,$(CLOCK_SLEW_SLICE_NETLIST),$(CLOCK_SLEW_SLICE_SPEF),seq_slice,,,,$(CLOCK_SLEW_BUILD)/seq_slice); \
	$(call slew_sessions,seq_top,$(CLOCK_SLEW_TOP_NETLIST),$(CLOCK_SLEW_TOP_SPEF),seq_top,$(CLOCK_SLEW_TOP_VIEWS)/seq_slice_CORNER.lib,seq_slice,,$(CLOCK_SLEW_BUILD)/seq_top); \
	if [ $$failed -eq 0 ]; then \
	  echo "CLOCK SLEW PASS: seq_slice and seq_top, clock pins at most $(call slew_clock_limit,$(CLOCK_SLEW_BUILD)/seq_slice $(CLOCK_SLEW_BUILD)/seq_top) ps in both modes at SS, TT and FF"; \
	else echo "CLOCK SLEW FAIL: $$failed of 12 sessions over the clock-path limit or did not run"; exit 1; fi

# B0 revision
# The same checks on the B0 databases, with flat timing on the B0
# constraints. B0 changes no RTL, so the four-state reset check of the RTL
# serves both revisions.
.PHONY: own-scan-slice-b0 own-scan-top-b0 own-flat-timing-b0 own-skew-b0 own-layout-slice-b0 own-layout-top-b0 \
        own-spares-b0

FLAT_B0 := FLAT_BUILD=$(CHECKS_BUILD)/flat_b0 FLAT_TOP_DIR=$(BUILD)/signoff/seq_top_b0 \
  FLAT_SLICE_DIR=$(BUILD)/signoff/seq_slice_b0 FLAT_SDC=seq_top_b0

own-scan-slice-b0: $(CELL_MODELS)
	$(call scan_shift,slice_b0,$(SLICE_B0_BUILD)/14_final.v)

own-scan-top-b0: $(CELL_MODELS)
	$(call scan_shift,top_b0,$(SLICE_B0_BUILD)/14_final.v $(TOP_B0_BUILD)/14_final.v,-DSCAN_TOP)

own-flat-timing-b0:
	@$(MAKE) --no-print-directory own-flat-timing $(FLAT_B0)

own-skew-b0:
	@$(MAKE) --no-print-directory own-skew $(FLAT_B0)

own-layout-slice-b0:
	@test -f $(SLICE_B0_BUILD)/14_final.def || { echo "SLICE LAYOUT TARGETS FAIL: cannot run, no $(SLICE_B0_BUILD)/14_final.def"; exit 1; }
	python3 checks/layout_targets.py slice $(SLICE_B0_BUILD)/14_final.def $(KIT_LEFS)

own-layout-top-b0:
	@test -f $(TOP_B0_BUILD)/14_final.def || { echo "TOP LAYOUT TARGETS FAIL: cannot run, no $(TOP_B0_BUILD)/14_final.def"; exit 1; }
	python3 checks/layout_targets.py top $(TOP_B0_BUILD)/14_final.def $(TOP_B0_LEFS)

# Spare cells of each B0 level, which the repair may not use, size or move
own-spares-b0:
	$(call spare_check,slice,$(SLICE_B0_BUILD)/14_final.def,$(SLICE_BUILD)/reports/spare_clusters.rpt,$(KIT_LEFS))
	$(call spare_check,top,$(TOP_B0_BUILD)/14_final.def,$(TOP_BUILD)/reports/spare_clusters.rpt,$(TOP_B0_LEFS))

# Slew of each B0 level, from its sign-off run. The timer gives the frozen
# tree B0's data-path limit, so this check holds data pins to that 90 ps and
# clock pins to the clock-path limit of the SDC.
# $(1) design, $(2) netlist, $(3) folder of the corners' SPEF, $(4) SDC
# prefix, $(5) extra Liberty pattern, $(6) cells of hard blocks
SLEW_B0_BUILD ?= $(CHECKS_BUILD)/slew
SLEW_B0_DATA_LIMIT := 90
SLEW_SLICE_B0_DIR ?= $(BUILD)/signoff/seq_slice_b0
SLEW_SLICE_B0_NETLIST ?= $(SLEW_SLICE_B0_DIR)/layout/final.v
SLEW_SLICE_B0_SPEF ?= $(SLEW_SLICE_B0_DIR)/parasitics
SLEW_TOP_B0_DIR ?= $(BUILD)/signoff/seq_top_b0
SLEW_TOP_B0_NETLIST ?= $(SLEW_TOP_B0_DIR)/layout/final.v
SLEW_TOP_B0_SPEF ?= $(SLEW_TOP_B0_DIR)/parasitics
SLEW_TOP_B0_VIEWS ?= $(TOP_B0_VIEWS)

define slew_limits
	@failed=0; \
	$(call slew_sessions,$(1),$(2),$(3),$(4),$(5),$(6),$(SLEW_B0_DATA_LIMIT),$(SLEW_B0_BUILD)/$(1)); \
	if [ $$failed -eq 0 ]; then \
	  echo "SLEW PASS: $(1), data pins at most $(SLEW_B0_DATA_LIMIT) ps and clock pins at most $(call slew_clock_limit,$(SLEW_B0_BUILD)/$(1)) ps in both modes at SS, TT and FF"; \
	else echo "SLEW FAIL: $(1), $$failed of 6 sessions missed or did not run"; exit 1; fi
endef

.PHONY: own-slew-slice-b0 own-slew-top-b0

own-slew-slice-b0:
	$(call slew_limits,seq_slice,$(SLEW_SLICE_B0_NETLIST),$(SLEW_SLICE_B0_SPEF),seq_slice_b0,,)

own-slew-top-b0:
	$(call slew_limits,seq_top,$(SLEW_TOP_B0_NETLIST),$(SLEW_TOP_B0_SPEF),seq_top_b0,$(SLEW_TOP_B0_VIEWS)/seq_slice_CORNER.lib,seq_slice)

# A1 revision
# A1 changes the top alone, on A0's slice, and keeps A0's timing, so these
# checks read A1's top with A0's slice netlist, views and sign-off run, and
# with A0's constraints. A1 changes the RTL, so the four-state reset check
# runs on its patched copy.
.PHONY: own-scan-top-a1 own-reset-x-a1 own-flat-timing-a1 own-skew-a1 own-clock-slew-a1 own-layout-top-a1 \
        own-spares-a1

own-scan-top-a1: $(CELL_MODELS)
	$(call scan_shift,top_a1,$(SLICE_FINAL_NETLIST) $(A1_BUILD)/14_final.v,-DSCAN_TOP)

# List the copy's files when the rule runs, because the copy may not exist
# yet when make reads this file
RESET_X_A1_BUILD := $(CHECKS_BUILD)/reset_x_a1

own-reset-x-a1:
	@mkdir -p $(RESET_X_A1_BUILD)
	@$(MAKE) --no-print-directory top-a1-src > $(RESET_X_A1_BUILD)/sources.log 2>&1 \
	  || { tail -n 20 $(RESET_X_A1_BUILD)/sources.log; echo "RESET X FAIL: cannot run, the A1 sources were not made"; exit 1; }
	@{ ls $(A1_SRC)/model/cells/*.sv; echo $(A1_SRC)/rtl/seq_pkg.sv; ls $(A1_SRC)/rtl/*.sv | grep -v '/seq_pkg\.sv$$'; \
	  echo checks/reset_x_tb.sv; } > $(RESET_X_A1_BUILD)/files.f
	@echo "four-state simulation of the A1 top's RTL from an unknown start"
	@timeout $(CHECK_TIMEOUT) $(SIM_FOURSTATE) -f $(RESET_X_A1_BUILD)/files.f $(SIM_FOURSTATE_TOP) reset_x_tb \
	  $(SIM_FOURSTATE_THREADS) > $(RESET_X_A1_BUILD)/run.log 2>&1; echo $$? > $(RESET_X_A1_BUILD)/run.log.rc
	@grep -E '^(start|core|APB|checking|cycle|unknown) ' $(RESET_X_A1_BUILD)/run.log || true
	$(call judge_log,$(RESET_X_A1_BUILD)/run.log,RESET X)

# Flat timing and skew of A1's sign-off run with A0's slice run
FLAT_A1_BUILD ?= $(CHECKS_BUILD)/flat_a1
FLAT_A1_TOP_DIR ?= $(BUILD)/signoff/seq_top_a1
FLAT_A1_SLICE_DIR ?= $(BUILD)/signoff/seq_slice
FLAT_A1 = FLAT_BUILD=$(FLAT_A1_BUILD) FLAT_TOP_DIR=$(FLAT_A1_TOP_DIR) FLAT_SLICE_DIR=$(FLAT_A1_SLICE_DIR) FLAT_SDC=seq_top

own-flat-timing-a1:
	@$(MAKE) --no-print-directory own-flat-timing $(FLAT_A1)

own-skew-a1:
	@$(MAKE) --no-print-directory own-skew $(FLAT_A1)

# Clock-path slew of A1's top from its sign-off run, on A0's slice views.
# The slice is A0's, which own-clock-slew measures.
CLOCK_SLEW_A1_BUILD ?= $(CHECKS_BUILD)/clock_slew_a1
CLOCK_SLEW_A1_DIR ?= $(BUILD)/signoff/seq_top_a1
CLOCK_SLEW_A1_NETLIST ?= $(CLOCK_SLEW_A1_DIR)/layout/final.v
CLOCK_SLEW_A1_SPEF ?= $(CLOCK_SLEW_A1_DIR)/parasitics

own-clock-slew-a1:
	@failed=0; \
	$(call slew_sessions,seq_top,$(CLOCK_SLEW_A1_NETLIST),$(CLOCK_SLEW_A1_SPEF),seq_top,$(TOP_VIEWS)/seq_slice_CORNER.lib,seq_slice,,$(CLOCK_SLEW_A1_BUILD)); \
	if [ $$failed -eq 0 ]; then \
	  echo "CLOCK SLEW PASS: seq_top A1, clock pins at most $(call slew_clock_limit,$(CLOCK_SLEW_A1_BUILD)) ps in both modes at SS, TT and FF"; \
	else echo "CLOCK SLEW FAIL: seq_top A1, $$failed of 6 sessions over the clock-path limit or did not run"; exit 1; fi

own-layout-top-a1:
	@test -f $(A1_BUILD)/14_final.def || { echo "TOP LAYOUT TARGETS FAIL: cannot run, no $(A1_BUILD)/14_final.def"; exit 1; }
	python3 checks/layout_targets.py top $(A1_BUILD)/14_final.def $(TOP_LEFS)

# Spare cells of A1: those in the patch's list connected as listed, every
# other spare still tied and unused, against A0's clusters
SPARE_A1_DEF ?= $(A1_BUILD)/14_final.def
SPARE_A1_USED ?= $(A1_BUILD)/a1_spares.txt

own-spares-a1:
	$(call spare_check,top,$(SPARE_A1_DEF),$(TOP_BUILD)/reports/spare_clusters.rpt,$(TOP_LEFS),$(SPARE_A1_USED))

# Every bench run with the bench's covers and forced power-up state, in
# both simulators, on A0's sources and on A1's patched copy
.PHONY: own-bench own-bench-a1

own-bench:
	@$(MAKE) --no-print-directory bench
	@$(MAKE) --no-print-directory bench-fourstate

own-bench-a1:
	@$(MAKE) --no-print-directory top-a1-src
	@$(MAKE) --no-print-directory bench TB_SOURCES=$(A1_SRC) TB_BUILD=$(CHECKS_BUILD)/bench_a1
	@$(MAKE) --no-print-directory bench-fourstate TB_SOURCES=$(A1_SRC) TB_BUILD=$(CHECKS_BUILD)/bench_a1

# Rebuild every level to GDS, A0, then B0 and A1 with their equivalence
# proofs
signoff-build:
	$(MAKE) slice-gds
	$(MAKE) top-gds

signoff-build-b0:
	$(MAKE) slice-b0-gds slice-b0-equiv
	$(MAKE) top-b0-gds top-b0-equiv

signoff-build-a1:
	$(MAKE) a1

# Whole sign-off of each level, which passes only on SIGNOFF PASS.
# SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv.
# $(1) configuration
SIGNOFF_FLAGS ?=

define signoff_level
	@mkdir -p $(CHECKS_BUILD)/logs
	signoff run signoff/$(1).toml -j $(CHECK_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1) \
	  > $(CHECKS_BUILD)/logs/$(1).signoff.log 2>&1; echo $$? > $(CHECKS_BUILD)/logs/$(1).signoff.log.rc
	@tail -n 1 $(CHECKS_BUILD)/logs/$(1).signoff.log
	@tail -n 1 $(CHECKS_BUILD)/logs/$(1).signoff.log | grep -q '^SIGNOFF PASS'
endef

.PHONY: signoff-slice-b0 signoff-top-b0 signoff-build-b0

signoff-slice:
	$(call signoff_level,seq_slice)

signoff-top:
	python3 flow/top_bumps.py $(TOP_BUILD)/reports/bump_points.txt signoff/seq_top.toml --check
	$(call signoff_level,seq_top)

signoff-slice-b0:
	$(call signoff_level,seq_slice_b0)

signoff-top-b0:
	python3 flow/top_bumps.py $(TOP_BUILD)/reports/bump_points.txt signoff/seq_top_b0.toml --check
	$(call signoff_level,seq_top_b0)

# A1 keeps A0's power grid, so its bumps are checked against A0's report
.PHONY: signoff-build-a1 signoff-top-a1

signoff-top-a1:
	python3 flow/top_bumps.py $(TOP_BUILD)/reports/bump_points.txt signoff/seq_top_a1.toml --check
	$(call signoff_level,seq_top_a1)

# The whole sign-off: for each revision the rebuild, the command on each
# level one at a time and every own check, then the hand-off views, all
# counted at the end
OWN_CHECKS := own-bench own-scan-slice own-scan-top own-reset-x own-flat-timing own-skew own-layout-slice \
              own-layout-top own-clock-slew own-spares
OWN_CHECKS_B0 := own-scan-slice-b0 own-scan-top-b0 own-flat-timing-b0 own-skew-b0 own-layout-slice-b0 \
                 own-layout-top-b0 own-slew-slice-b0 own-slew-top-b0 own-spares-b0
OWN_CHECKS_A1 := own-bench-a1 own-scan-top-a1 own-reset-x-a1 own-flat-timing-a1 own-skew-a1 own-clock-slew-a1 \
                 own-layout-top-a1 own-spares-a1
SIGNOFF_STEPS := signoff-build signoff-slice signoff-top $(OWN_CHECKS) \
                 signoff-build-b0 signoff-slice-b0 signoff-top-b0 $(OWN_CHECKS_B0) \
                 signoff-build-a1 signoff-top-a1 $(OWN_CHECKS_A1) handoff

signoff:
	@mkdir -p $(CHECKS_BUILD)/logs
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(CHECKS_BUILD)/logs/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); tail -n 1 $(CHECKS_BUILD)/logs/$$step.log; \
	  else \
	    failed=$$((failed + 1)); tail -n 20 $(CHECKS_BUILD)/logs/$$step.log; echo "failed: $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Release bars on each configuration, after a whole sign-off whose figures
# were recorded (SIGNOFF_FLAGS=--record), since the release compares them
# with the record and refuses to write it in the same run
RELEASE_CONFIGS := seq_slice seq_top seq_slice_b0 seq_top_b0 seq_top_a1

.PHONY: signoff-release

signoff-release:
	@mkdir -p $(CHECKS_BUILD)/logs
	@passed=0; failed=0; \
	for config in $(RELEASE_CONFIGS); do \
	  echo "== $$config"; \
	  signoff run signoff/$$config.toml -j $(CHECK_THREADS) --release --out $(BUILD)/signoff_release/$$config \
	    > $(CHECKS_BUILD)/logs/$$config.release.log 2>&1; \
	  tail -n 1 $(CHECKS_BUILD)/logs/$$config.release.log; \
	  if tail -n 1 $(CHECKS_BUILD)/logs/$$config.release.log | grep -q '^SIGNOFF PASS'; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
