# Tool commands

# Thread count for every tool run
TOOL_THREADS := 6

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Layout
PNR := laypnr
PNR_FLAGS := -no_init -no_splash -exit -threads $(TOOL_THREADS)
# Options of the router's own, which the stages after placement source
PNR_HOOKS := tools/layout_hooks.tcl

# Pictures, with the open OpenROAD, which reads DEF
OPENROAD := openroad
OPENROAD_FLAGS := -no_init -no_splash -exit -threads $(TOOL_THREADS)

# Simulation
SIM_VERILATOR := poppy verilate
SIM_FOURSTATE := poppy sim
SIM_FOURSTATE_TOP := --top
SIM_FOURSTATE_THREADS := --threads 1 --build-threads 2
# Random start state of the design, $(1) the seed. The design's own
# assertions are dropped in these runs, because they hold from the first reset
# on and a random start breaks them before the reset reaches the logic; every
# other run keeps them, and the bench's checks stay in.
SIM_FOURSTATE_RANDOM = --two-state=random:$(1) --two-state-module seq_top --two-state-no-assert

# Equivalence
EQUIV := eqcheck
EQUIV_JOB := tools/equiv_job.yaml.in
EQUIV_WALL := 1800

# Synthesize a netlist and its equivalence reference
# $(1) top, $(2) sources (package first), $(3) SDC, $(4) output folder,
# $(5) libraries (the first gives units and flops, the macros last),
# $(6) scan outputs that the layout drives, $(7) reset inputs
define synthesize
	@mkdir -p $(4)
	@echo "synthesis of $(1)"
	@SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	SYNTH_LIBS="$(5)" SYNTH_RESETS="$(7)" SYNTH_THREADS=$(TOOL_THREADS) \
	$(SYNTH) --run-record $(4)/run.json $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 \
	  || { tail -n 40 $(4)/synth.log; exit 1; }
	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(5)) --threads $(TOOL_THREADS) \
	  $(addprefix --remove-port ,$(6)) --findings $(4)/$(1).ref_noscan.findings \
	  -o $(4)/$(1).ref_noscan.v $(2) > $(4)/ref.log 2>&1 \
	  || { tail -n 40 $(4)/ref.log; exit 1; }
endef

# Run one layout stage script, logging to $(2). The caller may put the
# stage's environment and @ in front. A constraint that matches nothing is
# only a warning of the timer, so the log is searched for it.
define layout_stage
	$(PNR) $(PNR_FLAGS) -log $(2) $(1) > /dev/null 2>&1 \
	  || { tail -n 40 $(2); exit 1; }
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(2) \
	  || { echo "a constraint matches nothing"; exit 1; }
endef

# Draw a DEF with the open OpenROAD
define draw_layout
	QT_QPA_PLATFORM=offscreen $(OPENROAD) $(OPENROAD_FLAGS) -log $(2) $(1) > /dev/null 2>&1 \
	  || { tail -n 20 $(2); exit 1; }
endef

# Prove a netlist equal to the reference
# $(1) folder that holds the inputs one level below, $(2) top, $(3) clock,
# $(4) libraries, $(5) held inputs and $(6) reset levels as YAML maps,
# $(7) reset cycles
define prove_equal
	@sed -e 's|@TOP@|$(2)|g' -e 's|@CLOCK@|$(3)|g' -e 's|@CONSTANTS@|$(5)|g' \
	    -e 's|@RESET@|$(6)|' -e 's|@RESET_CYCLES@|$(7)|' \
	    -e 's|@LIBS@|$(foreach lib,$(4),'"'"'$(lib)'"'"',)|' -e 's|,\]|]|' \
	    -e 's|@WALL@|$(EQUIV_WALL)|' -e 's|@THREADS@|$(TOOL_THREADS)|' \
	    $(EQUIV_JOB) > $(1)/job.yaml
	@echo "equivalence of $(2)"
	@cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -n 5 equiv.log; exit $$status
endef

# Prove two netlists of one level equal, register by register, with every
# input free, the scan inputs too
# $(1) folder, $(2) top, $(3) golden netlist, $(4) candidate netlist,
# $(5) libraries, $(6) clocks
define prove_netlists_equal
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@cp $(3) $(1)/in/golden.v
	@cp $(4) $(1)/in/candidate.v
	@echo "equivalence of $(2): $(3) against $(4)"
	@libs="$(foreach lib,$(5),--lib $$(realpath $(lib)))"; \
	  cd $$(realpath $(1)) && $(EQUIV) in/golden.v in/candidate.v --top $(2) \
	  $$libs --paired $(foreach clock,$(6),--clock $(clock)) \
	  --report report.json --log detail.log --threads $(TOOL_THREADS) --wall $(EQUIV_WALL) > equiv.log 2>&1; \
	  status=$$?; tail -n 5 equiv.log; exit $$status
endef

