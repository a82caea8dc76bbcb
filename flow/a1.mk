# A1 layout: the patch on A0's routed top, its routing and final views

A1_START := $(TOP_BUILD)/11_final
A1_REACH := $(A1_BUILD)/reports/a1_reach.rpt
A1_FLOW := flow/common.tcl flow/report.tcl flow/top_settings.tcl flow/top_route_settings.tcl \
           flow/a1_settings.tcl flow/kit.mk tools/tools.mk
A1_THREADS := 4
A1_ENV = BUILD_DIR=$(A1_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(TOP_LEFS)" LIB_FILES="$(TOP_SS_LIBS)" \
  LAYOUT_THREADS=$(A1_THREADS) A1_START=$(A1_START).odb A1_START_DEF=$(A1_START).def A1_REACH=$(A1_REACH)

.PHONY: top-a1-reach top-a1-patch top-a1-route top-a1 top-a1-final-report top-a1-record top-a1-gds a1

top-a1-reach: $(A1_REACH)
top-a1-patch: $(A1_BUILD)/12_patch.odb
top-a1-route: $(A1_BUILD)/13_route.def
top-a1: $(A1_BUILD)/14_final.odb
top-a1-final-report: $(A1_BUILD)/reports/14_final_ss.rpt $(A1_BUILD)/reports/14_final_ff.rpt
top-a1-record: $(A1_BUILD)/reports/14_final_patch.rpt
top-a1-gds: $(A1_BUILD)/seq_top.gds

# The sign-off command proves the final netlist equal to the resynthesized
# A1 sources and to the A1 RTL, with scan held off, so A1 needs no proof of
# its own beside that synthesis
a1: top-a1-gds top-a1-final-report top-a1-record top-a1-synth

# Reach at SS of every output of the kit's cells, which bounds the patch's
# nets whichever cell drives them
$(A1_REACH).sig: FORCE
	$(call signature,flow/a1_reach.tcl flow/spare_settings.tcl $(A1_FLOW),$(KIT_LEFS) $(SS_LIBS))

$(A1_REACH): $(A1_REACH).sig
	@mkdir -p $(A1_BUILD)/logs $(A1_BUILD)/reports
	@echo "reach of the kit's cells for the A1 patch"
	@BUILD_DIR=$(A1_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(KIT_LEFS)" LIB_FILES="$(SS_LIBS)" \
	  LAYOUT_THREADS=$(A1_THREADS) $(call layout_stage,flow/a1_reach.tcl,$(A1_BUILD)/logs/12_reach.log)
	@tail -n 1 $(A1_BUILD)/logs/12_reach.log

# Patch: map the gates onto spares and reconnect their pins
$(A1_BUILD)/12_patch.sig: $(A1_START).odb $(A1_REACH) $(TOP_VIEWS)/seq_slice.lef FORCE
	$(call signature,$(A1_START).odb $(A1_REACH) $(TOP_VIEWS)/seq_slice.lef flow/a1_patch.tcl $(A1_FLOW),$(KIT_LEFS))

$(A1_BUILD)/12_patch.odb: $(A1_BUILD)/12_patch.sig
	@mkdir -p $(A1_BUILD)/logs $(A1_BUILD)/reports
	@echo "A1 patch on $(A1_START).odb"
	@$(A1_ENV) $(call layout_stage,flow/a1_patch.tcl,$(A1_BUILD)/logs/12_patch.log)
	@grep -E "^gate |^mapping|spares used|set aside" $(A1_BUILD)/logs/12_patch.log

# Route the touched nets with every other wire held, in a scratch session,
# and splice their wires into the patched DEF
$(A1_BUILD)/13_route.sig: $(A1_BUILD)/12_patch.odb FORCE
	$(call signature,$(A1_BUILD)/12_patch.def $(A1_BUILD)/a1_nets.txt flow/a1_route.tcl $(A1_FLOW),$(KIT_LEFS))

$(A1_BUILD)/13_route.def: $(A1_BUILD)/13_route.sig
	@echo "A1 routing of the touched nets"
	@$(A1_ENV) $(call layout_stage,flow/a1_route.tcl,$(A1_BUILD)/logs/13_route.log)
	@grep -E "^held |^pruned|routed without|^spliced" $(A1_BUILD)/logs/13_route.log

# Final database, checked against A0's DEF. It also records the hashes
# of the database and the netlist that it wrote, as A0's final stage does.
$(A1_BUILD)/14_final.sig: $(A1_BUILD)/13_route.def $(A1_START).def FORCE
	$(call signature,$(A1_BUILD)/13_route.def $(A1_START).def flow/a1_finish.tcl $(A1_FLOW) \
	  $(TOP_VIEWS)/seq_slice_ss.lib,$(KIT_LEFS) $(SS_LIBS))

$(A1_BUILD)/14_final.odb $(A1_BUILD)/14_final.v.sha256 &: $(A1_BUILD)/14_final.sig
	@echo "A1 final database"
	@$(A1_ENV) $(call layout_stage,flow/a1_finish.tcl,$(A1_BUILD)/logs/14_final.log)
	@grep -v "^touched " $(A1_BUILD)/reports/14_final_changes.rpt
	@sha256sum $(A1_BUILD)/14_final.odb $(A1_BUILD)/14_final.def $(A1_BUILD)/14_final.v > $(A1_BUILD)/14_final.v.sha256

# GDS with A0's slice
$(A1_BUILD)/seq_top.gds.sig: $(A1_BUILD)/14_final.odb $(SLICE_BUILD)/seq_slice.gds $(TOP_VIEWS)/seq_slice.lef FORCE
	$(call signature,$< $(A1_BUILD)/14_final.def $(SLICE_BUILD)/seq_slice.gds $(TOP_VIEWS)/seq_slice.lef \
	  flow/top_gds.py flow/gds_merge.py,$(KIT_LEFS) $(SLICE_CELL_GDS) $(MACRO_NAME))

$(A1_BUILD)/seq_top.gds: $(A1_BUILD)/seq_top.gds.sig
	@echo "GDS of the A1 seq_top"
	@klayout -zz -rd design=seq_top -rd block=seq_slice -rd block_gds=$(SLICE_BUILD)/seq_slice.gds \
	  -rd def_file=$(A1_BUILD)/14_final.def -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(abspath $(TOP_LEFS))" -rd gds_files="$(SLICE_CELL_GDS)" \
	  -rd allow_empty='$(MACRO_NAME)' -rd out_file=$@ \
	  -r flow/top_gds.py > $(A1_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(A1_BUILD)/logs/gds.log; exit 1; }
	$(call record_inputs,$<,$@)
	@tail -n 1 $(A1_BUILD)/logs/gds.log

# Timing, tree and size on extracted wires, at each corner in a session of
# its own, on A0's slice views and constraints
A1_FINAL_REPORTS := $(A1_BUILD)/reports/14_final_ss.rpt $(A1_BUILD)/reports/14_final_ff.rpt
A1_REPORT_ENV = $(TOP_LATE_ENV) BUILD_DIR=$(A1_BUILD) LAYOUT_THREADS=$(A1_THREADS) FINAL_STAGE=14_final

$(A1_FINAL_REPORTS:=.sig): $(A1_BUILD)/reports/14_final_%.rpt.sig: $(A1_BUILD)/14_final.odb $(SLICE_VIEWS) \
    $(TOP_LATENCY) FORCE
	$(call signature,$< $(A1_BUILD)/reports/route_drc.rpt flow/top_final_report.tcl flow/report.tcl \
	  $(TOP_LATE_FLOW) $(TOP_HOOKS) $(TOP_SDC_ALL) $(SLICE_VIEWS) $(TOP_LATENCY),$* $(KIT_LEFS) $(SS_LIBS) $(FF_LIBS))

$(A1_FINAL_REPORTS): $(A1_BUILD)/reports/14_final_%.rpt: $(A1_BUILD)/reports/14_final_%.rpt.sig
	@echo "report of the A1 top at $*"
	@$(A1_REPORT_ENV) REPORT_CORNER=$* \
	  $(call layout_stage,flow/top_final_report.tcl,$(A1_BUILD)/logs/14_report_$*.log)
	@cat $@

# Length and slew at SS of every net that the patch touched, on the wires
# that the slow report extracted
$(A1_BUILD)/reports/14_final_patch.rpt.sig: $(A1_BUILD)/reports/14_final_ss.rpt FORCE
	$(call signature,$< $(A1_BUILD)/14_final.ss.spef $(A1_BUILD)/a1_spares.txt flow/a1_record.tcl $(A1_FLOW) \
	  $(TOP_SDC_ALL) $(SLICE_VIEWS),$(SS_LIBS))

$(A1_BUILD)/reports/14_final_patch.rpt: $(A1_BUILD)/reports/14_final_patch.rpt.sig
	@echo "record of the A1 patch"
	@$(A1_REPORT_ENV) REPORT_CORNER=ss \
	  $(call layout_stage,flow/a1_record.tcl,$(A1_BUILD)/logs/14_record.log)
	@cat $@

