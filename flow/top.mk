# Top flow

TOP_BUILD := $(BUILD)/seq_top
TOP_VIEWS := $(TOP_BUILD)/views

.PHONY: top-views

# Slice views, from the routed slice with extracted wires and its built
# clock tree
SLICE_VIEWS := $(TOP_VIEWS)/seq_slice.lef $(TOP_VIEWS)/seq_slice_ss.lib $(TOP_VIEWS)/seq_slice_tt.lib \
               $(TOP_VIEWS)/seq_slice_ff.lib
SLICE_DB := $(SLICE_BUILD)/11_final.odb

top-views: $(SLICE_VIEWS)

# Slice constraints without the driving cell, which the timing view would
# otherwise count into every arc
$(TOP_VIEWS)/seq_slice.sdc.sig: FORCE
	$(call signature,$(SLICE_SDC_ALL),)

$(TOP_VIEWS)/seq_slice.sdc: $(TOP_VIEWS)/seq_slice.sdc.sig
	@mkdir -p $(TOP_VIEWS)
	sed -e '\|^source sdc/seq_slice_common.sdc|{r sdc/seq_slice_common.sdc' -e 'd}' $(SLICE_SDC) \
	  | grep -v '^set_driving_cell' > $@

$(TOP_VIEWS)/seq_slice.lef.sig: $(SLICE_DB) FORCE
	$(call signature,$< flow/top_slice_abstract.tcl flow/common.tcl,$(KIT_LEFS) $(SS_LIBS))

$(TOP_VIEWS)/seq_slice.lef: $(TOP_VIEWS)/seq_slice.lef.sig
	@mkdir -p $(TOP_VIEWS)
	@SLICE_DB=$(SLICE_DB) VIEW_FILE=$@ LEF_FILES="$(KIT_LEFS)" LIB_FILES="$(SS_LIBS)" \
	  LAYOUT_THREADS=$(TOOL_THREADS) \
	  $(call layout_stage,flow/top_slice_abstract.tcl,$(TOP_VIEWS)/seq_slice_lef.log)

CORNER_LIBS_ss := $(SS_LIBS)
CORNER_LIBS_tt := $(call kit_libs,TT,L) $(call kit_libs,TT,SL) \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $(MACRO_LIB)
CORNER_LIBS_ff := $(FF_LIBS)

# Timing view and mean clock arrival of one corner, in a session of its
# own, because a second corner loaded beside the first gives the fast view
# the slow clock-to-output
# $(1) views folder, $(2) slice database, $(3) corner
define slice_timing_view
$(1)/seq_slice_$(3).lib.sig: $(2) $(1)/seq_slice.sdc FORCE
	$$(call signature,$(2) $(1)/seq_slice.sdc flow/top_slice_timing.tcl flow/common.tcl,$(KIT_LEFS) $(CORNER_LIBS_$(3)))

$(1)/seq_slice_$(3).lib $(1)/seq_slice_$(3).latency &: $(1)/seq_slice_$(3).lib.sig
	@SLICE_DB=$(2) VIEW_FILE=$(1)/seq_slice_$(3).lib VIEW_LIBRARY=seq_slice_$(3) SDC=$(1)/seq_slice.sdc \
	  LEF_FILES="$(KIT_LEFS)" LIB_FILES="$(CORNER_LIBS_$(3))" PLATFORM_DIR=$(PLATFORM_DIR) \
	  LAYOUT_THREADS=$(TOOL_THREADS) \
	  $$(call layout_stage,flow/top_slice_timing.tcl,$(1)/seq_slice_$(3).log)
endef

$(foreach corner,ss tt ff,$(eval $(call slice_timing_view,$(TOP_VIEWS),$(SLICE_DB),$(corner))))

# Synthesis, with the slices as hardened blocks and the registers kept
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_RTL := rtl/seq_pkg.sv rtl/seq_sync.sv rtl/seq_reset_sync.sv rtl/seq_clock_gate.sv rtl/seq_tie.sv \
           $(sort $(wildcard rtl/seq_top*.sv))
TOP_SDC := sdc/seq_top_func.sdc
TOP_SDC_ALL := sdc/seq_top_func.sdc sdc/seq_top_shift.sdc sdc/seq_top_common.sdc
TOP_SS_LIBS := $(SS_LIBS) $(TOP_VIEWS)/seq_slice_ss.lib

.PHONY: top-synth

top-synth: $(TOP_SYNTH)/seq_top.v

$(TOP_BUILD)/synth.sig: $(TOP_VIEWS)/seq_slice_ss.lib FORCE
	$(call signature,$(TOP_RTL) $(TOP_SDC_ALL) $(SYNTH_SCRIPT) flow/kit.mk tools/tools.mk $<,$(TOP_SS_LIBS))

$(TOP_SYNTH)/seq_top.v: $(TOP_BUILD)/synth.sig
	$(call synthesize,seq_top,$(TOP_RTL),$(TOP_SDC),$(TOP_SYNTH),$(TOP_SS_LIBS),scan_out,rst_n presetn)
	@grep -h "^cells\|^registers\|^area\|^worst" $(TOP_SYNTH)/results.rpt

# Layout stages
TOP_FLOW := flow/common.tcl flow/top_settings.tcl flow/kit.mk tools/tools.mk
TOP_LEFS := $(KIT_LEFS) $(TOP_VIEWS)/seq_slice.lef

.PHONY: top-floorplan top-pdn top-global-place top-place

top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-pdn: $(TOP_BUILD)/2_pdn.odb
top-global-place: $(TOP_BUILD)/5_scan_stitch.odb
top-place: $(TOP_BUILD)/6_place.odb

# Environment of every layout stage
TOP_LAYOUT_ENV = BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
  LEF_FILES="$(TOP_LEFS)" LIB_FILES="$(TOP_SS_LIBS)" SDC=$(TOP_SDC) \
  NETLIST=$(TOP_SYNTH)/seq_top.v SLICE_CHAINS=$(SLICE_BUILD)/reports/scan_chains.rpt \
  LAYOUT_THREADS=$(TOOL_THREADS)

# Each stage restarts from the database of the one before
# $(1) stage, $(2) script, $(3) database or netlist that it starts from,
# $(4) further scripts that it sources
define top_stage
$(TOP_BUILD)/$(1).sig: $(3) $(SLICE_VIEWS) FORCE
	$$(call signature,$(3) $(2) $(TOP_FLOW) $(TOP_SDC_ALL) $(SLICE_VIEWS) $(4),$(KIT_LEFS) $(SS_LIBS))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).sig
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "layout stage $(1)"
	@$$(TOP_LAYOUT_ENV) $$(call layout_stage,$(2),$(TOP_BUILD)/logs/$(1).log)
endef

$(eval $(call top_stage,1_floorplan,flow/top_floorplan.tcl,$(TOP_SYNTH)/seq_top.v))
$(eval $(call top_stage,2_pdn,flow/top_pdn.tcl,$(TOP_BUILD)/1_floorplan.odb))
$(eval $(call top_stage,3_scan_swap,flow/top_scan_swap.tcl,$(TOP_BUILD)/2_pdn.odb))
$(eval $(call top_stage,4_global_place,flow/top_global_place.tcl,$(TOP_BUILD)/3_scan_swap.odb))
$(eval $(call top_stage,5_scan_stitch,flow/top_scan_stitch.tcl,$(TOP_BUILD)/4_global_place.odb))
$(eval $(call top_stage,6_place,flow/top_place.tcl,$(TOP_BUILD)/5_scan_stitch.odb,$(SPARE_FLOW)))

# Reach of each spare type at SS on the top's signal layers, which bounds
# the nets of a metal-only change
.PHONY: top-spare-reach
top-spare-reach: $(TOP_BUILD)/reports/spare_reach.rpt

$(TOP_BUILD)/reports/spare_reach.rpt.sig: FORCE
	$(call signature,flow/spare_reach.tcl flow/spare_settings.tcl $(TOP_FLOW),$(KIT_LEFS) $(SS_LIBS))

$(TOP_BUILD)/reports/spare_reach.rpt: $(TOP_BUILD)/reports/spare_reach.rpt.sig
	@mkdir -p $(TOP_BUILD)/logs
	@echo "spare reach of seq_top"
	@BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(KIT_LEFS)" LIB_FILES="$(SS_LIBS)" \
	  LAYOUT_THREADS=$(TOOL_THREADS) LEVEL=top $(call layout_stage,flow/spare_reach.tcl,$(TOP_BUILD)/logs/spare_reach.log)
	@cat $@

.PHONY: top-report
top-report: $(TOP_BUILD)/reports/6_place_timing.rpt

# Timing at the slow corner after placement
$(TOP_BUILD)/reports/6_place_timing.rpt.sig: $(TOP_BUILD)/6_place.odb $(SLICE_VIEWS) FORCE
	$(call signature,$< flow/top_report.tcl flow/report.tcl $(TOP_FLOW) $(TOP_SDC_ALL) $(SLICE_VIEWS),$(KIT_LEFS) $(SS_LIBS))

$(TOP_BUILD)/reports/6_place_timing.rpt: $(TOP_BUILD)/reports/6_place_timing.rpt.sig
	@$(TOP_LAYOUT_ENV) $(call layout_stage,flow/top_report.tcl,$(TOP_BUILD)/logs/6_report.log)

# Floorplan and scan targets of a placed database, after global placement in
# CI and after final placement otherwise
TOP_CHECK_DEF ?= $(TOP_BUILD)/6_place.def

.PHONY: top-check
top-check: $(TOP_CHECK_DEF:.def=.odb)
	python3 flow/check_top_floorplan.py $(TOP_CHECK_DEF) flow/top_settings.tcl \
	  $(SLICE_BUILD)/reports/scan_chains.rpt $(TOP_LEFS)

# Early sign-off of the constraints and taps on the placed DEF
TOP_EARLY_DEF ?= $(TOP_BUILD)/6_place.def

.PHONY: top-place-early
top-place-early: $(TOP_EARLY_DEF:.def=.odb) $(SLICE_VIEWS)
	signoff run signoff/seq_top.toml -j $(TOOL_THREADS) --early $(TOP_EARLY_DEF) --out $(TOP_BUILD)/signoff_early

# Picture of the placed top, drawn fine enough to show the cells and then
# scaled down
.PHONY: top-image
top-image: doc/images/seq_top_place.png

$(TOP_BUILD)/seq_top_place.png.sig: $(TOP_BUILD)/6_place.odb $(TOP_VIEWS)/seq_slice.lef FORCE
	$(call signature,$(TOP_BUILD)/6_place.def $(TOP_VIEWS)/seq_slice.lef flow/top_image.tcl,$(KIT_LEFS))

doc/images/seq_top_place.png: $(TOP_BUILD)/seq_top_place.png.sig
	@mkdir -p doc/images
	LEF_FILES="$(TOP_LEFS)" DEF_FILE=$(TOP_BUILD)/6_place.def IMAGE_FILE=$(TOP_BUILD)/seq_top_place.png \
	  $(call draw_layout,flow/top_image.tcl,$(TOP_BUILD)/logs/image.log)
	magick $(TOP_BUILD)/seq_top_place.png -resize 1600x $@

# The flow through final placement with its floorplan and scan targets, which
# hold only once the cells are legal, and early sign-off on the stitched DEF
.PHONY: top-ci
top-ci:
	$(MAKE) top-place
	$(MAKE) top-check TOP_CHECK_DEF=$(TOP_BUILD)/6_place.def
	$(MAKE) top-place-early TOP_EARLY_DEF=$(TOP_BUILD)/5_scan_stitch.def

# Stages after placement, timed at SS and FF with the slice views of each
TOP_LATE_FLOW := $(TOP_FLOW) flow/top_route_settings.tcl flow/corners.tcl flow/top_corners.tcl \
                 flow/top_clock_trunk.tcl flow/top_cts_trunk.tcl $(PNR_HOOKS)
TOP_FF_LIBS := $(FF_LIBS) $(TOP_VIEWS)/seq_slice_ff.lib
TOP_LATENCY := $(TOP_VIEWS)/seq_slice_ss.latency $(TOP_VIEWS)/seq_slice_ff.latency
TOP_HOOKS := tools/top_layout_hooks.tcl
TOP_LATE_ENV = $(TOP_LAYOUT_ENV) FF_LIB_FILES="$(TOP_FF_LIBS)" LAYOUT_HOOKS=$(PNR_HOOKS) \
  TOP_HOOKS=$(TOP_HOOKS) SLICE_VIEW_DIR=$(TOP_VIEWS)

.PHONY: top-cts top-repair top-global-route top-route top-final top-gds top-final-report \
        top-routed-image top-signoff

top-cts: $(TOP_BUILD)/7_cts.odb
top-repair: $(TOP_BUILD)/8_repair.odb
top-global-route: $(TOP_BUILD)/9_global_route.odb
top-route: $(TOP_BUILD)/10_route.odb
top-final: $(TOP_BUILD)/11_final.odb
top-gds: $(TOP_BUILD)/seq_top.gds
top-final-report: $(TOP_BUILD)/reports/11_final_ss.rpt $(TOP_BUILD)/reports/11_final_ff.rpt

# The final stage also records the hashes of the database and the netlist
# that it wrote, which the hand-off checks.
# $(1) stage, $(2) script, $(3) database that it starts from, $(4) record,
# $(5) further scripts that it sources
define top_late_stage
$(TOP_BUILD)/$(1).sig: $(3) $(SLICE_VIEWS) $(TOP_LATENCY) FORCE
	$$(call signature,$(3) $(2) $(TOP_LATE_FLOW) $(TOP_SDC_ALL) $(SLICE_VIEWS) $(TOP_VIEWS)/seq_slice_ff.lib $(TOP_LATENCY) $(5),$(KIT_LEFS) $(SS_LIBS) $(FF_LIBS))

$(TOP_BUILD)/$(1).odb $(4) &: $(TOP_BUILD)/$(1).sig
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "layout stage $(1)"
	@$$(TOP_LATE_ENV) $$(call layout_stage,$(2),$(TOP_BUILD)/logs/$(1).log)
	$(if $(4),@sha256sum $(TOP_BUILD)/$(1).odb $(TOP_BUILD)/$(1).def $(TOP_BUILD)/$(1).v > $(4))
endef

$(eval $(call top_late_stage,7_cts,flow/top_cts.tcl,$(TOP_BUILD)/6_place.odb,,$(SPARE_FLOW)))
$(eval $(call top_late_stage,8_repair,flow/top_repair.tcl,$(TOP_BUILD)/7_cts.odb))
$(eval $(call top_late_stage,9_global_route,flow/top_global_route.tcl,$(TOP_BUILD)/8_repair.odb))
$(eval $(call top_late_stage,10_route,flow/top_route.tcl,$(TOP_BUILD)/9_global_route.odb))
$(eval $(call top_late_stage,11_final,flow/top_finish.tcl,$(TOP_BUILD)/10_route.odb,$(TOP_BUILD)/11_final.v.sha256,\
  flow/spare_settings.tcl))

# GDS of the final DEF, with the kit's cell layouts and the routed slice's
# GDS merged as instances. The slices' banks have no layout and stay empty.
$(TOP_BUILD)/seq_top.gds.sig: $(TOP_BUILD)/11_final.odb $(SLICE_BUILD)/seq_slice.gds $(TOP_VIEWS)/seq_slice.lef FORCE
	$(call signature,$< $(TOP_BUILD)/11_final.def $(SLICE_BUILD)/seq_slice.gds $(TOP_VIEWS)/seq_slice.lef \
	  flow/top_gds.py flow/gds_merge.py,$(KIT_LEFS) $(SLICE_CELL_GDS) $(MACRO_NAME))

$(TOP_BUILD)/seq_top.gds: $(TOP_BUILD)/seq_top.gds.sig
	@echo "GDS of seq_top"
	@klayout -zz -rd design=seq_top -rd block=seq_slice -rd block_gds=$(SLICE_BUILD)/seq_slice.gds \
	  -rd def_file=$(TOP_BUILD)/11_final.def -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(abspath $(TOP_LEFS))" -rd gds_files="$(SLICE_CELL_GDS)" \
	  -rd allow_empty='$(MACRO_NAME)' -rd out_file=$@ \
	  -r flow/top_gds.py > $(TOP_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/gds.log; exit 1; }
	$(call record_inputs,$<,$@)
	@tail -n 1 $(TOP_BUILD)/logs/gds.log

# Timing, tree and size of the final database on extracted wires, at each
# corner in a session of its own
TOP_FINAL_REPORTS := $(TOP_BUILD)/reports/11_final_ss.rpt $(TOP_BUILD)/reports/11_final_ff.rpt

$(TOP_FINAL_REPORTS:=.sig): $(TOP_BUILD)/reports/11_final_%.rpt.sig: $(TOP_BUILD)/11_final.odb $(SLICE_VIEWS) \
    $(TOP_LATENCY) FORCE
	$(call signature,$< $(TOP_BUILD)/reports/route_drc.rpt flow/top_final_report.tcl flow/report.tcl \
	  $(TOP_LATE_FLOW) $(TOP_HOOKS) $(TOP_SDC_ALL) $(SLICE_VIEWS) $(TOP_LATENCY),$* $(KIT_LEFS) $(SS_LIBS) $(FF_LIBS))

$(TOP_FINAL_REPORTS): $(TOP_BUILD)/reports/11_final_%.rpt: $(TOP_BUILD)/reports/11_final_%.rpt.sig
	@echo "report of 11_final at $*"
	@$(TOP_LATE_ENV) REPORT_CORNER=$* $(call layout_stage,flow/top_final_report.tcl,$(TOP_BUILD)/logs/11_report_$*.log)
	@cat $@

# Picture of the routed top, drawn fine and then scaled down
top-routed-image: doc/images/seq_top_routed.png

$(TOP_BUILD)/seq_top_routed.png.sig: $(TOP_BUILD)/11_final.odb $(TOP_VIEWS)/seq_slice.lef FORCE
	$(call signature,$(TOP_BUILD)/11_final.def $(TOP_VIEWS)/seq_slice.lef flow/top_routed_image.tcl,$(KIT_LEFS))

doc/images/seq_top_routed.png: $(TOP_BUILD)/seq_top_routed.png.sig
	@mkdir -p doc/images
	LEF_FILES="$(TOP_LEFS)" DEF_FILE=$(TOP_BUILD)/11_final.def IMAGE_FILE=$(TOP_BUILD)/seq_top_routed.png \
	  $(call draw_layout,flow/top_routed_image.tcl,$(TOP_BUILD)/logs/routed_image.log)
	magick $(TOP_BUILD)/seq_top_routed.png -resize 1200x $@

# Whole sign-off of the routed top, after the slice's own
top-signoff: $(TOP_BUILD)/seq_top.gds
	python3 flow/top_bumps.py $(TOP_BUILD)/reports/bump_points.txt signoff/seq_top.toml --check
	signoff run signoff/seq_top.toml -j $(TOOL_THREADS) --out $(BUILD)/signoff/seq_top

# Trial hold repair on the routed estimates, counted and not saved
.PHONY: top-hold-trial
top-hold-trial: $(TOP_BUILD)/9_global_route.odb
	@$(TOP_LATE_ENV) LEVEL=top $(call layout_stage,flow/hold_trial.tcl,$(TOP_BUILD)/logs/hold_trial.log)
	@sed -n '/^trial hold repair/,$$p' $(TOP_BUILD)/logs/hold_trial.log | head -n 5
