# Slice flow

include flow/kit.mk
include flow/signature.mk

SLICE_BUILD := $(BUILD)/seq_slice
SLICE_SYNTH := $(SLICE_BUILD)/synth
SLICE_RTL := rtl/seq_pkg.sv $(sort $(wildcard rtl/seq_slice*.sv)) rtl/seq_sram.sv rtl/seq_clock_gate.sv
SLICE_SDC := sdc/seq_slice_func.sdc
SLICE_SDC_ALL := sdc/seq_slice_func.sdc sdc/seq_slice_shift.sdc sdc/seq_slice_common.sdc
SLICE_FLOW := flow/common.tcl flow/slice_settings.tcl flow/kit.mk
SPARE_FLOW := flow/spare_cells.tcl flow/spare_settings.tcl

.PHONY: slice-synth slice-floorplan slice-pdn slice-global-place slice-place slice-report \
        slice-image slice-equiv slice-check slice-early slice-ci top-early

slice-synth: $(SLICE_SYNTH)/seq_slice.v
slice-floorplan: $(SLICE_BUILD)/1_floorplan.odb
slice-pdn: $(SLICE_BUILD)/2_pdn.odb
slice-global-place: $(SLICE_BUILD)/5_scan_stitch.odb
slice-place: $(SLICE_BUILD)/6_place.odb
slice-report: $(SLICE_BUILD)/reports/6_place_timing.rpt

# Environment of every layout stage
SLICE_LAYOUT_ENV = BUILD_DIR=$(SLICE_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
  LEF_FILES="$(KIT_LEFS)" LIB_FILES="$(SS_LIBS)" SDC=$(SLICE_SDC) \
  NETLIST=$(SLICE_SYNTH)/seq_slice.v LAYOUT_THREADS=$(TOOL_THREADS)

# Synthesis
$(SLICE_BUILD)/synth.sig: FORCE
	$(call signature,$(SLICE_RTL) $(SLICE_SDC_ALL) $(SYNTH_SCRIPT) flow/kit.mk tools/tools.mk,$(SS_LIBS))

$(SLICE_SYNTH)/seq_slice.v: $(SLICE_BUILD)/synth.sig
	$(call synthesize,seq_slice,$(SLICE_RTL),$(SLICE_SDC),$(SLICE_SYNTH),$(SS_LIBS),scan_out,rst_n)
	@grep -h "^cells\|^registers\|^area\|^worst" $(SLICE_SYNTH)/results.rpt

# Layout stages, each restarted from the database of the one before
# $(1) stage, $(2) script, $(3) database or netlist that it starts from,
# $(4) further scripts that it sources
define slice_stage
$(SLICE_BUILD)/$(1).sig: $(3) FORCE
	$$(call signature,$(3) $(2) $(SLICE_FLOW) $(SLICE_SDC_ALL) $(4),$(KIT_LEFS) $(SS_LIBS))

$(SLICE_BUILD)/$(1).odb: $(SLICE_BUILD)/$(1).sig
	@mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	@echo "layout stage $(1)"
	@$$(SLICE_LAYOUT_ENV) $$(call layout_stage,$(2),$(SLICE_BUILD)/logs/$(1).log)
endef

$(eval $(call slice_stage,1_floorplan,flow/slice_floorplan.tcl,$(SLICE_SYNTH)/seq_slice.v))
$(eval $(call slice_stage,2_pdn,flow/slice_pdn.tcl,$(SLICE_BUILD)/1_floorplan.odb))
$(eval $(call slice_stage,3_scan_swap,flow/slice_scan_swap.tcl,$(SLICE_BUILD)/2_pdn.odb))
$(eval $(call slice_stage,4_global_place,flow/slice_global_place.tcl,$(SLICE_BUILD)/3_scan_swap.odb))
$(eval $(call slice_stage,5_scan_stitch,flow/slice_scan_stitch.tcl,$(SLICE_BUILD)/4_global_place.odb))
$(eval $(call slice_stage,6_place,flow/slice_place.tcl,$(SLICE_BUILD)/5_scan_stitch.odb,$(SPARE_FLOW)))

# Timing at the slow corner after placement
$(SLICE_BUILD)/reports/6_place_timing.rpt.sig: $(SLICE_BUILD)/6_place.odb FORCE
	$(call signature,$< flow/slice_report.tcl flow/report.tcl $(SLICE_FLOW) $(SLICE_SDC_ALL),$(KIT_LEFS) $(SS_LIBS))

$(SLICE_BUILD)/reports/6_place_timing.rpt: $(SLICE_BUILD)/reports/6_place_timing.rpt.sig
	$(SLICE_LAYOUT_ENV) $(call layout_stage,flow/slice_report.tcl,$(SLICE_BUILD)/logs/6_report.log)

# Reach of each spare type at SS on the slice's signal layers, which bounds
# the nets of a metal-only change
.PHONY: slice-spare-reach
slice-spare-reach: $(SLICE_BUILD)/reports/spare_reach.rpt

$(SLICE_BUILD)/reports/spare_reach.rpt.sig: FORCE
	$(call signature,flow/spare_reach.tcl flow/spare_settings.tcl $(SLICE_FLOW),$(KIT_LEFS) $(SS_LIBS))

$(SLICE_BUILD)/reports/spare_reach.rpt: $(SLICE_BUILD)/reports/spare_reach.rpt.sig
	@mkdir -p $(SLICE_BUILD)/logs
	@echo "spare reach of seq_slice"
	@$(SLICE_LAYOUT_ENV) LEVEL=slice $(call layout_stage,flow/spare_reach.tcl,$(SLICE_BUILD)/logs/spare_reach.log)
	@cat $@

# Equivalence of the stitched netlist with the RTL, with scan_en held low
# and the scan outputs taken off both sides
SLICE_EQUIV := $(SLICE_BUILD)/equiv

slice-equiv: $(SLICE_BUILD)/5_scan_stitch.odb
	rm -rf $(SLICE_EQUIV)/in/stages
	cp $(SLICE_SYNTH)/seq_slice.ref_noscan.v $(SLICE_EQUIV)/in/seq_slice.ref.v
	cp $(SLICE_SYNTH)/seq_slice.ref_noscan.v.boxes $(SLICE_EQUIV)/in/seq_slice.ref.v.boxes
	cp -r $(SLICE_SYNTH)/stages $(SLICE_EQUIV)/in/stages
	$(call prove_equal,$(SLICE_EQUIV),seq_slice,clk,$(SS_LIBS),{scan_en: 0},{rst_n: 0},3)

# Floorplan and scan targets of a placed database, after global placement in
# CI and after final placement otherwise
SLICE_CHECK_DEF ?= $(SLICE_BUILD)/6_place.def

slice-check: $(SLICE_CHECK_DEF:.def=.odb)
	python3 flow/check_slice.py $(SLICE_CHECK_DEF) flow/slice_settings.tcl $(KIT_LEFS)

# Early sign-off of the constraints and taps on a placed DEF
SLICE_EARLY_DEF ?= $(SLICE_BUILD)/6_place.def

slice-early: $(SLICE_EARLY_DEF:.def=.odb)
	signoff run signoff/seq_slice.toml --early $(SLICE_EARLY_DEF)

# Picture of the placed slice
slice-image: doc/images/seq_slice_placed.png

$(SLICE_BUILD)/seq_slice_placed.png.sig: $(SLICE_BUILD)/6_place.odb FORCE
	$(call signature,$(SLICE_BUILD)/6_place.def flow/slice_image.tcl,$(KIT_LEFS))

doc/images/seq_slice_placed.png: $(SLICE_BUILD)/seq_slice_placed.png.sig
	@mkdir -p doc/images
	LEF_FILES="$(KIT_LEFS)" DEF_FILE=$(SLICE_BUILD)/6_place.def IMAGE_FILE=$@ \
	  $(call draw_layout,flow/slice_image.tcl,$(SLICE_BUILD)/logs/image.log)

# CI: the flow through global placement and stitching, its floorplan and scan
# targets, equivalence with the RTL, and early sign-off on that DEF
slice-ci:
	$(MAKE) slice-global-place
	$(MAKE) slice-check SLICE_CHECK_DEF=$(SLICE_BUILD)/5_scan_stitch.def
	$(MAKE) slice-equiv
	$(MAKE) slice-early SLICE_EARLY_DEF=$(SLICE_BUILD)/5_scan_stitch.def

# Early sign-off of the top's constraints on its synthesized netlist, with the
# slice views of every corner that its configuration names
top-early:
	$(MAKE) top-synth top-views
	signoff run signoff/seq_top.toml --early $(BUILD)/seq_top/synth/seq_top.v

# Stages after placement, timed at SS and FF
SLICE_LATE_FLOW := $(SLICE_FLOW) flow/slice_route_settings.tcl flow/corners.tcl flow/slice_corners.tcl $(PNR_HOOKS)
SLICE_LATE_ENV = $(SLICE_LAYOUT_ENV) FF_LIB_FILES="$(FF_LIBS)" LAYOUT_HOOKS=$(PNR_HOOKS)

.PHONY: slice-cts slice-repair slice-global-route slice-route slice-final slice-gds \
        slice-final-report slice-routed-image slice-signoff

slice-cts: $(SLICE_BUILD)/7_cts.odb
slice-repair: $(SLICE_BUILD)/8_repair.odb
slice-global-route: $(SLICE_BUILD)/9_global_route.odb
slice-route: $(SLICE_BUILD)/10_route.odb
slice-final: $(SLICE_BUILD)/11_final.odb
slice-gds: $(SLICE_BUILD)/seq_slice.gds
slice-final-report: $(SLICE_BUILD)/reports/11_final_ss.rpt $(SLICE_BUILD)/reports/11_final_ff.rpt

# The final stage also records the hashes of the database and the netlist
# that it wrote, which the hand-off checks.
# $(1) stage, $(2) script, $(3) database that it starts from, $(4) record,
# $(5) further scripts that it sources
define slice_late_stage
$(SLICE_BUILD)/$(1).sig: $(3) FORCE
	$$(call signature,$(3) $(2) $(SLICE_LATE_FLOW) $(SLICE_SDC_ALL) $(5),$(KIT_LEFS) $(SS_LIBS) $(FF_LIBS))

$(SLICE_BUILD)/$(1).odb $(4) &: $(SLICE_BUILD)/$(1).sig
	@mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	@echo "layout stage $(1)"
	@$$(SLICE_LATE_ENV) $$(call layout_stage,$(2),$(SLICE_BUILD)/logs/$(1).log)
	$(if $(4),@sha256sum $(SLICE_BUILD)/$(1).odb $(SLICE_BUILD)/$(1).def $(SLICE_BUILD)/$(1).v > $(4))
endef

$(eval $(call slice_late_stage,7_cts,flow/slice_cts.tcl,$(SLICE_BUILD)/6_place.odb,,$(SPARE_FLOW)))
$(eval $(call slice_late_stage,8_repair,flow/slice_repair.tcl,$(SLICE_BUILD)/7_cts.odb))
$(eval $(call slice_late_stage,9_global_route,flow/slice_global_route.tcl,$(SLICE_BUILD)/8_repair.odb))
$(eval $(call slice_late_stage,10_route,flow/slice_route.tcl,$(SLICE_BUILD)/9_global_route.odb))
$(eval $(call slice_late_stage,11_final,flow/slice_finish.tcl,$(SLICE_BUILD)/10_route.odb,$(SLICE_BUILD)/11_final.v.sha256))

# GDS of the final DEF, with the kit's cell layouts merged as instances.
# The bank macro has no layout, so it stays an empty cell.
SLICE_CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
                  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# The database's hash is recorded beside the GDS for the hand-off.
$(SLICE_BUILD)/seq_slice.gds.sig: $(SLICE_BUILD)/11_final.odb FORCE
	$(call signature,$< $(SLICE_BUILD)/11_final.def flow/slice_gds.py flow/gds_merge.py,$(KIT_LEFS) $(SLICE_CELL_GDS) $(MACRO_NAME))

$(SLICE_BUILD)/seq_slice.gds: $(SLICE_BUILD)/seq_slice.gds.sig
	@echo "GDS of seq_slice"
	@klayout -zz -rd design=seq_slice -rd def_file=$(SLICE_BUILD)/11_final.def \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(abspath $(KIT_LEFS))" \
	  -rd gds_files="$(SLICE_CELL_GDS)" -rd allow_empty='$(MACRO_NAME)' -rd out_file=$@ \
	  -r flow/slice_gds.py > $(SLICE_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(SLICE_BUILD)/logs/gds.log; exit 1; }
	$(call record_inputs,$<,$@)
	@tail -n 1 $(SLICE_BUILD)/logs/gds.log

# Timing, tree and size of the final database on extracted wires, at each
# corner in a session of its own
SLICE_FINAL_REPORTS := $(SLICE_BUILD)/reports/11_final_ss.rpt $(SLICE_BUILD)/reports/11_final_ff.rpt

$(SLICE_FINAL_REPORTS:=.sig): $(SLICE_BUILD)/reports/11_final_%.rpt.sig: $(SLICE_BUILD)/11_final.odb FORCE
	$(call signature,$< $(SLICE_BUILD)/reports/route_drc.rpt flow/slice_final_report.tcl flow/report.tcl \
	  $(SLICE_LATE_FLOW) $(SLICE_SDC_ALL),$* $(KIT_LEFS) $(SS_LIBS) $(FF_LIBS))

$(SLICE_FINAL_REPORTS): $(SLICE_BUILD)/reports/11_final_%.rpt: $(SLICE_BUILD)/reports/11_final_%.rpt.sig
	@echo "report of 11_final at $*"
	@$(SLICE_LATE_ENV) REPORT_CORNER=$* $(call layout_stage,flow/slice_final_report.tcl,$(SLICE_BUILD)/logs/11_report_$*.log)
	@cat $@

# Picture of the routed slice
slice-routed-image: doc/images/seq_slice_routed.png

$(SLICE_BUILD)/seq_slice_routed.png.sig: $(SLICE_BUILD)/11_final.odb FORCE
	$(call signature,$(SLICE_BUILD)/11_final.def flow/slice_image.tcl,$(KIT_LEFS))

doc/images/seq_slice_routed.png: $(SLICE_BUILD)/seq_slice_routed.png.sig
	@mkdir -p doc/images
	LEF_FILES="$(KIT_LEFS)" DEF_FILE=$(SLICE_BUILD)/11_final.def IMAGE_FILE=$@ \
	  $(call draw_layout,flow/slice_image.tcl,$(SLICE_BUILD)/logs/routed_image.log)

# Whole sign-off of the routed slice
slice-signoff: $(SLICE_BUILD)/seq_slice.gds
	signoff run signoff/seq_slice.toml -j $(TOOL_THREADS) --out $(BUILD)/signoff/seq_slice

# Trial hold repair on the routed estimates, counted and not saved
.PHONY: slice-hold-trial
slice-hold-trial: $(SLICE_BUILD)/9_global_route.odb
	@$(SLICE_LATE_ENV) LEVEL=slice $(call layout_stage,flow/hold_trial.tcl,$(SLICE_BUILD)/logs/hold_trial.log)
	@sed -n '/^trial hold repair/,$$p' $(SLICE_BUILD)/logs/hold_trial.log | head -n 5
