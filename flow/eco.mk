# B0 ECO on the routed A0 databases

SLICE_B0_BUILD := $(BUILD)/seq_slice_b0
TOP_B0_BUILD := $(BUILD)/seq_top_b0
TOP_B0_VIEWS := $(TOP_B0_BUILD)/views
SLICE_B0_SDC_ALL := sdc/seq_slice_b0_func.sdc sdc/seq_slice_b0_shift.sdc $(SLICE_SDC_ALL)
TOP_B0_SDC_ALL := sdc/seq_top_b0_func.sdc sdc/seq_top_b0_shift.sdc $(TOP_SDC_ALL)
ECO_FLOW := flow/common.tcl flow/corners.tcl flow/report.tcl flow/eco_settings.tcl flow/spare_settings.tcl \
            flow/kit.mk tools/tools.mk

.PHONY: slice-b0 slice-b0-gds slice-b0-final-report slice-b0-equiv top-b0-views top-b0 top-b0-gds \
        top-b0-final-report top-b0-equiv b0

slice-b0: $(SLICE_B0_BUILD)/14_final.odb
slice-b0-gds: $(SLICE_B0_BUILD)/seq_slice.gds
slice-b0-final-report: $(SLICE_B0_BUILD)/reports/14_final_ss.rpt $(SLICE_B0_BUILD)/reports/14_final_ff.rpt
top-b0: $(TOP_B0_BUILD)/14_final.odb
top-b0-gds: $(TOP_B0_BUILD)/seq_top.gds
top-b0-final-report: $(TOP_B0_BUILD)/reports/14_final_ss.rpt $(TOP_B0_BUILD)/reports/14_final_ff.rpt
b0: slice-b0-gds top-b0-gds slice-b0-final-report top-b0-final-report slice-b0-equiv top-b0-equiv

# Slice
SLICE_B0_FLOW := $(ECO_FLOW) flow/slice_settings.tcl flow/slice_route_settings.tcl flow/slice_corners.tcl
SLICE_B0_ENV = $(SLICE_LATE_ENV) BUILD_DIR=$(SLICE_B0_BUILD) SDC=sdc/seq_slice_b0_func.sdc ECO_LEVEL=slice

# Four rounds, each on what the routing of the one before left: the
# first took 178 nets at the top, the second 38 and the third 3. In release
# 1.2 the third round's routing took one more net of the top to 94.8 ps,
# which the fourth mends. Each
# stage's own settings come last. The final stage also records the hashes
# of the database and the netlist that it wrote, which the hand-off checks.
# $(1) stage, $(2) script, $(3) database that it starts from, $(4) settings,
# $(5) record
define slice_b0_stage
$(SLICE_B0_BUILD)/$(1).sig: $(3) FORCE
	$$(call signature,$(3) $(2) $(SLICE_B0_FLOW) $(SLICE_B0_SDC_ALL),$(KIT_LEFS) $(SS_LIBS) $(FF_LIBS) $(4))

$(SLICE_B0_BUILD)/$(1).odb $(5) &: $(SLICE_B0_BUILD)/$(1).sig
	@mkdir -p $(SLICE_B0_BUILD)/logs $(SLICE_B0_BUILD)/reports
	@echo "layout stage $(1) of the B0 slice"
	@$$(SLICE_B0_ENV) $(4) $$(call layout_stage,$(2),$(SLICE_B0_BUILD)/logs/$(1).log)
	$(if $(5),@sha256sum $(SLICE_B0_BUILD)/$(1).odb $(SLICE_B0_BUILD)/$(1).def $(SLICE_B0_BUILD)/$(1).v > $(5))
endef

$(eval $(call slice_b0_stage,12_eco_1,flow/eco_repair.tcl,$(SLICE_BUILD)/11_final.odb,ECO_ROUND=1 ECO_START=$(SLICE_BUILD)/11_final.odb))
$(eval $(call slice_b0_stage,13_eco_route_1,flow/eco_route.tcl,$(SLICE_B0_BUILD)/12_eco_1.odb,ECO_ROUND=1))
$(eval $(call slice_b0_stage,14_eco_fill_1,flow/eco_finish.tcl,$(SLICE_B0_BUILD)/13_eco_route_1.odb,ECO_ROUND=1 ECO_FINAL=14_eco_fill_1))
$(eval $(call slice_b0_stage,12_eco_2,flow/eco_repair.tcl,$(SLICE_B0_BUILD)/14_eco_fill_1.odb,ECO_ROUND=2 ECO_START=$(SLICE_B0_BUILD)/14_eco_fill_1.odb))
$(eval $(call slice_b0_stage,13_eco_route_2,flow/eco_route.tcl,$(SLICE_B0_BUILD)/12_eco_2.odb,ECO_ROUND=2))
$(eval $(call slice_b0_stage,14_eco_fill_2,flow/eco_finish.tcl,$(SLICE_B0_BUILD)/13_eco_route_2.odb,ECO_ROUND=2 ECO_FINAL=14_eco_fill_2))
$(eval $(call slice_b0_stage,12_eco_3,flow/eco_repair.tcl,$(SLICE_B0_BUILD)/14_eco_fill_2.odb,ECO_ROUND=3 ECO_START=$(SLICE_B0_BUILD)/14_eco_fill_2.odb))
$(eval $(call slice_b0_stage,13_eco_route_3,flow/eco_route.tcl,$(SLICE_B0_BUILD)/12_eco_3.odb,ECO_ROUND=3))
$(eval $(call slice_b0_stage,14_eco_fill_3,flow/eco_finish.tcl,$(SLICE_B0_BUILD)/13_eco_route_3.odb,ECO_ROUND=3 ECO_FINAL=14_eco_fill_3))
$(eval $(call slice_b0_stage,12_eco_4,flow/eco_repair.tcl,$(SLICE_B0_BUILD)/14_eco_fill_3.odb,ECO_ROUND=4 ECO_START=$(SLICE_B0_BUILD)/14_eco_fill_3.odb))
$(eval $(call slice_b0_stage,13_eco_route_4,flow/eco_route.tcl,$(SLICE_B0_BUILD)/12_eco_4.odb,ECO_ROUND=4))
$(eval $(call slice_b0_stage,14_final,flow/eco_finish.tcl,$(SLICE_B0_BUILD)/13_eco_route_4.odb,ECO_ROUND=4 ECO_FINAL=14_final,\
  $(SLICE_B0_BUILD)/14_final.v.sha256))

$(SLICE_B0_BUILD)/seq_slice.gds.sig: $(SLICE_B0_BUILD)/14_final.odb FORCE
	$(call signature,$< $(SLICE_B0_BUILD)/14_final.def flow/slice_gds.py flow/gds_merge.py,$(KIT_LEFS) $(SLICE_CELL_GDS) $(MACRO_NAME))

$(SLICE_B0_BUILD)/seq_slice.gds: $(SLICE_B0_BUILD)/seq_slice.gds.sig
	@echo "GDS of the B0 seq_slice"
	@klayout -zz -rd design=seq_slice -rd def_file=$(SLICE_B0_BUILD)/14_final.def \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(abspath $(KIT_LEFS))" \
	  -rd gds_files="$(SLICE_CELL_GDS)" -rd allow_empty='$(MACRO_NAME)' -rd out_file=$@ \
	  -r flow/slice_gds.py > $(SLICE_B0_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(SLICE_B0_BUILD)/logs/gds.log; exit 1; }
	$(call record_inputs,$<,$@)
	@tail -n 1 $(SLICE_B0_BUILD)/logs/gds.log

SLICE_B0_FINAL_REPORTS := $(SLICE_B0_BUILD)/reports/14_final_ss.rpt $(SLICE_B0_BUILD)/reports/14_final_ff.rpt

$(SLICE_B0_FINAL_REPORTS:=.sig): $(SLICE_B0_BUILD)/reports/14_final_%.rpt.sig: $(SLICE_B0_BUILD)/14_final.odb FORCE
	$(call signature,$< $(SLICE_B0_BUILD)/reports/route_drc.rpt flow/slice_final_report.tcl flow/report.tcl \
	  $(SLICE_LATE_FLOW) $(SLICE_B0_SDC_ALL),$* $(KIT_LEFS) $(SS_LIBS) $(FF_LIBS))

$(SLICE_B0_FINAL_REPORTS): $(SLICE_B0_BUILD)/reports/14_final_%.rpt: $(SLICE_B0_BUILD)/reports/14_final_%.rpt.sig
	@echo "report of the B0 slice at $*"
	@$(SLICE_B0_ENV) FINAL_STAGE=14_final REPORT_CORNER=$* \
	  $(call layout_stage,flow/slice_final_report.tcl,$(SLICE_B0_BUILD)/logs/14_report_$*.log)
	@cat $@

# Slice views for the B0 top, one corner a session, from the B0 constraints
# without the driving cell
TOP_B0_SLICE_VIEWS := $(TOP_B0_VIEWS)/seq_slice.lef $(TOP_B0_VIEWS)/seq_slice_ss.lib \
                      $(TOP_B0_VIEWS)/seq_slice_tt.lib $(TOP_B0_VIEWS)/seq_slice_ff.lib
TOP_B0_LATENCY := $(TOP_B0_VIEWS)/seq_slice_ss.latency $(TOP_B0_VIEWS)/seq_slice_ff.latency
SLICE_B0_DB := $(SLICE_B0_BUILD)/14_final.odb

top-b0-views: $(TOP_B0_SLICE_VIEWS)

$(TOP_B0_VIEWS)/seq_slice.sdc.sig: FORCE
	$(call signature,$(SLICE_B0_SDC_ALL),)

$(TOP_B0_VIEWS)/seq_slice.sdc: $(TOP_B0_VIEWS)/seq_slice.sdc.sig
	@mkdir -p $(TOP_B0_VIEWS)
	sed -e '\|^source sdc/seq_slice_func.sdc|{r sdc/seq_slice_func.sdc' -e 'd}' sdc/seq_slice_b0_func.sdc \
	  | sed -e '\|^source sdc/seq_slice_common.sdc|{r sdc/seq_slice_common.sdc' -e 'd}' \
	  | grep -v '^set_driving_cell' > $@

$(TOP_B0_VIEWS)/seq_slice.lef.sig: $(SLICE_B0_DB) FORCE
	$(call signature,$< flow/top_slice_abstract.tcl flow/common.tcl,$(KIT_LEFS) $(SS_LIBS))

$(TOP_B0_VIEWS)/seq_slice.lef: $(TOP_B0_VIEWS)/seq_slice.lef.sig
	@mkdir -p $(TOP_B0_VIEWS)
	@SLICE_DB=$(SLICE_B0_DB) VIEW_FILE=$@ LEF_FILES="$(KIT_LEFS)" LIB_FILES="$(SS_LIBS)" \
	  LAYOUT_THREADS=$(TOOL_THREADS) \
	  $(call layout_stage,flow/top_slice_abstract.tcl,$(TOP_B0_VIEWS)/seq_slice_lef.log)

$(foreach corner,ss tt ff,$(eval $(call slice_timing_view,$(TOP_B0_VIEWS),$(SLICE_B0_DB),$(corner))))

# Top, timed on the B0 slice's views
TOP_B0_FLOW := $(ECO_FLOW) flow/top_settings.tcl flow/top_route_settings.tcl flow/top_corners.tcl
TOP_B0_LEFS := $(KIT_LEFS) $(TOP_B0_VIEWS)/seq_slice.lef
TOP_B0_ENV = $(TOP_LATE_ENV) BUILD_DIR=$(TOP_B0_BUILD) SDC=sdc/seq_top_b0_func.sdc ECO_LEVEL=top \
  LEF_FILES="$(TOP_B0_LEFS)" \
  LIB_FILES="$(SS_LIBS) $(TOP_B0_VIEWS)/seq_slice_ss.lib" FF_LIB_FILES="$(FF_LIBS) $(TOP_B0_VIEWS)/seq_slice_ff.lib" \
  SLICE_VIEW_DIR=$(TOP_B0_VIEWS)

define top_b0_stage
$(TOP_B0_BUILD)/$(1).sig: $(3) $(TOP_B0_SLICE_VIEWS) $(TOP_B0_LATENCY) FORCE
	$$(call signature,$(3) $(2) $(TOP_B0_FLOW) $(TOP_B0_SDC_ALL) $(TOP_B0_SLICE_VIEWS) $(TOP_B0_LATENCY),$(KIT_LEFS) $(SS_LIBS) $(FF_LIBS) $(4))

$(TOP_B0_BUILD)/$(1).odb $(5) &: $(TOP_B0_BUILD)/$(1).sig
	@mkdir -p $(TOP_B0_BUILD)/logs $(TOP_B0_BUILD)/reports
	@echo "layout stage $(1) of the B0 top"
	@$$(TOP_B0_ENV) $(4) $$(call layout_stage,$(2),$(TOP_B0_BUILD)/logs/$(1).log)
	$(if $(5),@sha256sum $(TOP_B0_BUILD)/$(1).odb $(TOP_B0_BUILD)/$(1).def $(TOP_B0_BUILD)/$(1).v > $(5))
endef

$(eval $(call top_b0_stage,12_eco_1,flow/eco_repair.tcl,$(TOP_BUILD)/11_final.odb,ECO_ROUND=1 ECO_START=$(TOP_BUILD)/11_final.odb))
$(eval $(call top_b0_stage,13_eco_route_1,flow/eco_route.tcl,$(TOP_B0_BUILD)/12_eco_1.odb,ECO_ROUND=1))
$(eval $(call top_b0_stage,14_eco_fill_1,flow/eco_finish.tcl,$(TOP_B0_BUILD)/13_eco_route_1.odb,ECO_ROUND=1 ECO_FINAL=14_eco_fill_1))
$(eval $(call top_b0_stage,12_eco_2,flow/eco_repair.tcl,$(TOP_B0_BUILD)/14_eco_fill_1.odb,ECO_ROUND=2 ECO_START=$(TOP_B0_BUILD)/14_eco_fill_1.odb))
$(eval $(call top_b0_stage,13_eco_route_2,flow/eco_route.tcl,$(TOP_B0_BUILD)/12_eco_2.odb,ECO_ROUND=2))
$(eval $(call top_b0_stage,14_eco_fill_2,flow/eco_finish.tcl,$(TOP_B0_BUILD)/13_eco_route_2.odb,ECO_ROUND=2 ECO_FINAL=14_eco_fill_2))
$(eval $(call top_b0_stage,12_eco_3,flow/eco_repair.tcl,$(TOP_B0_BUILD)/14_eco_fill_2.odb,ECO_ROUND=3 ECO_START=$(TOP_B0_BUILD)/14_eco_fill_2.odb))
$(eval $(call top_b0_stage,13_eco_route_3,flow/eco_route.tcl,$(TOP_B0_BUILD)/12_eco_3.odb,ECO_ROUND=3))
$(eval $(call top_b0_stage,14_eco_fill_3,flow/eco_finish.tcl,$(TOP_B0_BUILD)/13_eco_route_3.odb,ECO_ROUND=3 ECO_FINAL=14_eco_fill_3))
$(eval $(call top_b0_stage,12_eco_4,flow/eco_repair.tcl,$(TOP_B0_BUILD)/14_eco_fill_3.odb,ECO_ROUND=4 ECO_START=$(TOP_B0_BUILD)/14_eco_fill_3.odb))
$(eval $(call top_b0_stage,13_eco_route_4,flow/eco_route.tcl,$(TOP_B0_BUILD)/12_eco_4.odb,ECO_ROUND=4))
$(eval $(call top_b0_stage,14_final,flow/eco_finish.tcl,$(TOP_B0_BUILD)/13_eco_route_4.odb,ECO_ROUND=4 ECO_FINAL=14_final,\
  $(TOP_B0_BUILD)/14_final.v.sha256))

$(TOP_B0_BUILD)/seq_top.gds.sig: $(TOP_B0_BUILD)/14_final.odb $(SLICE_B0_BUILD)/seq_slice.gds $(TOP_B0_VIEWS)/seq_slice.lef FORCE
	$(call signature,$< $(TOP_B0_BUILD)/14_final.def $(SLICE_B0_BUILD)/seq_slice.gds $(TOP_B0_VIEWS)/seq_slice.lef \
	  flow/top_gds.py flow/gds_merge.py,$(KIT_LEFS) $(SLICE_CELL_GDS) $(MACRO_NAME))

$(TOP_B0_BUILD)/seq_top.gds: $(TOP_B0_BUILD)/seq_top.gds.sig
	@echo "GDS of the B0 seq_top"
	@klayout -zz -rd design=seq_top -rd block=seq_slice -rd block_gds=$(SLICE_B0_BUILD)/seq_slice.gds \
	  -rd def_file=$(TOP_B0_BUILD)/14_final.def -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(abspath $(TOP_B0_LEFS))" -rd gds_files="$(SLICE_CELL_GDS)" \
	  -rd allow_empty='$(MACRO_NAME)' -rd out_file=$@ \
	  -r flow/top_gds.py > $(TOP_B0_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(TOP_B0_BUILD)/logs/gds.log; exit 1; }
	$(call record_inputs,$<,$@)
	@tail -n 1 $(TOP_B0_BUILD)/logs/gds.log

TOP_B0_FINAL_REPORTS := $(TOP_B0_BUILD)/reports/14_final_ss.rpt $(TOP_B0_BUILD)/reports/14_final_ff.rpt

$(TOP_B0_FINAL_REPORTS:=.sig): $(TOP_B0_BUILD)/reports/14_final_%.rpt.sig: $(TOP_B0_BUILD)/14_final.odb \
    $(TOP_B0_SLICE_VIEWS) $(TOP_B0_LATENCY) FORCE
	$(call signature,$< $(TOP_B0_BUILD)/reports/route_drc.rpt flow/top_final_report.tcl flow/report.tcl \
	  $(TOP_LATE_FLOW) $(TOP_HOOKS) $(TOP_B0_SDC_ALL) $(TOP_B0_SLICE_VIEWS) $(TOP_B0_LATENCY),$* \
	  $(KIT_LEFS) $(SS_LIBS) $(FF_LIBS))

$(TOP_B0_FINAL_REPORTS): $(TOP_B0_BUILD)/reports/14_final_%.rpt: $(TOP_B0_BUILD)/reports/14_final_%.rpt.sig
	@echo "report of the B0 top at $*"
	@$(TOP_B0_ENV) FINAL_STAGE=14_final REPORT_CORNER=$* \
	  $(call layout_stage,flow/top_final_report.tcl,$(TOP_B0_BUILD)/logs/14_report_$*.log)
	@cat $@

# Equivalence of each B0 final netlist with A0's, register by register, with
# every input free. The slices stay boxes at the top, compared at their pins.
slice-b0-equiv: $(SLICE_B0_BUILD)/14_final.odb
	$(call prove_netlists_equal,$(SLICE_B0_BUILD)/equiv,seq_slice,$(SLICE_BUILD)/11_final.v,$(SLICE_B0_BUILD)/14_final.v,$(SS_LIBS),clk)

top-b0-equiv: $(TOP_B0_BUILD)/14_final.odb
	$(call prove_netlists_equal,$(TOP_B0_BUILD)/equiv,seq_top,$(TOP_BUILD)/11_final.v,$(TOP_B0_BUILD)/14_final.v,$(SS_LIBS) $(TOP_B0_VIEWS)/seq_slice_ss.lib,clk pclk)

