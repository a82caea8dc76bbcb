# Clock tree and scan chain-end reports

.PHONY: tree-report tree-report-b0

TREE_REPORT_DIR ?= $(BUILD)/tree_report
TREE_CORNER ?= SS
TREE_REPORT_THREADS := 4
TREE_PNR_FLAGS = $(filter-out -threads $(TOOL_THREADS),$(PNR_FLAGS)) -threads $(TREE_REPORT_THREADS)
TREE_KIT_LIBS = $(CORNER_LIBS_$(shell echo $(TREE_CORNER) | tr A-Z a-z))

# Final databases with the sign-off parasitics of the corner
TREE_SLICE_ODB ?= $(SLICE_BUILD)/11_final.odb
TREE_SLICE_SPEF ?= $(BUILD)/signoff/seq_slice/parasitics/$(TREE_CORNER).spef
TREE_TOP_ODB ?= $(TOP_BUILD)/11_final.odb
TREE_TOP_SPEF ?= $(BUILD)/signoff/seq_top/parasitics/$(TREE_CORNER).spef
TREE_TOP_SLICE_LIB ?= $(TOP_VIEWS)/seq_slice_$(shell echo $(TREE_CORNER) | tr A-Z a-z).lib
TREE_SLICE_B0_ODB ?= $(SLICE_B0_BUILD)/14_final.odb
TREE_SLICE_B0_SPEF ?= $(BUILD)/signoff/seq_slice_b0/parasitics/$(TREE_CORNER).spef
TREE_TOP_B0_ODB ?= $(TOP_B0_BUILD)/14_final.odb
TREE_TOP_B0_SPEF ?= $(BUILD)/signoff/seq_top_b0/parasitics/$(TREE_CORNER).spef
TREE_TOP_B0_SLICE_LIB ?= $(TOP_B0_VIEWS)/seq_slice_$(shell echo $(TREE_CORNER) | tr A-Z a-z).lib

# Report one level
# $(1) report name, $(2) database, $(3) parasitics, $(4) SDC, $(5) Liberty
define clock_tree_report
	@mkdir -p $(TREE_REPORT_DIR)
	@rm -f $(TREE_REPORT_DIR)/clock_tree_$(1).rpt
	@echo "clock tree report of $(1) at $(TREE_CORNER)"
	@TREE_LEVEL=$(1) TREE_CORNER=$(TREE_CORNER) ODB=$(2) SPEF=$(3) SDC=$(4) LIB_FILES="$(5)" \
	  REPORT=$(TREE_REPORT_DIR)/clock_tree_$(1).rpt \
	  $(PNR) $(TREE_PNR_FLAGS) -log $(TREE_REPORT_DIR)/clock_tree_$(1).log flow/clock_tree_report.tcl \
	  > /dev/null 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^CLOCK TREE REPORT DONE' $(TREE_REPORT_DIR)/clock_tree_$(1).log; then \
	    grep -E '^(worst clock pin|[0-9]+ scan chain ends|CLOCK TREE REPORT)' $(TREE_REPORT_DIR)/clock_tree_$(1).log; \
	  else \
	    tail -n 20 $(TREE_REPORT_DIR)/clock_tree_$(1).log; \
	    echo "CLOCK TREE REPORT FAIL: $(1) ended with status $$status"; exit 1; \
	  fi
endef

tree-report:
	$(call clock_tree_report,slice,$(TREE_SLICE_ODB),$(TREE_SLICE_SPEF),$(SLICE_SDC),$(TREE_KIT_LIBS))
	$(call clock_tree_report,top,$(TREE_TOP_ODB),$(TREE_TOP_SPEF),$(TOP_SDC),$(TREE_KIT_LIBS) $(TREE_TOP_SLICE_LIB))

# B0 keeps the A0 tree, so its reports show what the ECO moved around it
tree-report-b0:
	$(call clock_tree_report,slice_b0,$(TREE_SLICE_B0_ODB),$(TREE_SLICE_B0_SPEF),sdc/seq_slice_b0_func.sdc,$(TREE_KIT_LIBS))
	$(call clock_tree_report,top_b0,$(TREE_TOP_B0_ODB),$(TREE_TOP_B0_SPEF),sdc/seq_top_b0_func.sdc,$(TREE_KIT_LIBS) $(TREE_TOP_B0_SLICE_LIB))
