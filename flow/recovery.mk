# Power and area recovery table

.PHONY: recovery-table

# Build folder that is read, and where the table goes
RECOVERY_BUILD ?= $(BUILD)
RECOVERY_DIR := $(BUILD)/recovery
RECOVERY_DATA := $(RECOVERY_DIR)/data
RECOVERY_THREADS := 4
RECOVERY_PNR_FLAGS = $(filter-out -threads $(TOOL_THREADS),$(PNR_FLAGS)) -threads $(RECOVERY_THREADS)
RECOVERY_STAGES := 7_cts 8_repair 9_global_route 10_route 11_final

# Libraries of each level and corner, the top with its own slice views
RECOVERY_LIBS_seq_slice_SS = $(CORNER_LIBS_ss)
RECOVERY_LIBS_seq_slice_FF = $(CORNER_LIBS_ff)
RECOVERY_LIBS_seq_slice_b0_SS = $(CORNER_LIBS_ss)
RECOVERY_LIBS_seq_slice_b0_FF = $(CORNER_LIBS_ff)
RECOVERY_LIBS_seq_top_SS = $(CORNER_LIBS_ss) $(RECOVERY_BUILD)/seq_top/views/seq_slice_ss.lib
RECOVERY_LIBS_seq_top_FF = $(CORNER_LIBS_ff) $(RECOVERY_BUILD)/seq_top/views/seq_slice_ff.lib
RECOVERY_LIBS_seq_top_b0_SS = $(CORNER_LIBS_ss) $(RECOVERY_BUILD)/seq_top_b0/views/seq_slice_ss.lib
RECOVERY_LIBS_seq_top_b0_FF = $(CORNER_LIBS_ff) $(RECOVERY_BUILD)/seq_top_b0/views/seq_slice_ff.lib
RECOVERY_FINAL_seq_slice := seq_slice/11_final.odb
RECOVERY_FINAL_seq_top := seq_top/11_final.odb
RECOVERY_FINAL_seq_slice_b0 := seq_slice_b0/14_final.odb
RECOVERY_FINAL_seq_top_b0 := seq_top_b0/14_final.odb

# Extract one database, $(1) database, $(2) output prefix, $(3) more
# settings, $(4) log name
define recovery_extract
	@echo "reading $(1)"
	@RECOVERY_DB=$(1) RECOVERY_PREFIX=$(2) LAYOUT_THREADS=$(RECOVERY_THREADS) $(3) \
	  $(PNR) $(RECOVERY_PNR_FLAGS) -log $(4).log flow/recovery_table.tcl > /dev/null 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^RECOVERY DONE' $(4).log; then \
	    tail -n 20 $(4).log; echo "RECOVERY FAIL: $(1) ended with status $$status"; exit 1; \
	  fi; grep -E '^[0-9]+ hold buffers' $(4).log || true

endef

# Time one final database at a corner on sign-off's parasitics
# $(1) configuration, $(2) corner
define recovery_timing
	$(call recovery_extract,$(RECOVERY_BUILD)/$(RECOVERY_FINAL_$(1)),$(RECOVERY_DATA)/$(1).final,\
	  RECOVERY_CORNER=$(2) RECOVERY_ARRIVALS=$(if $(filter SS,$(2)),1,0) \
	  SPEF=$(RECOVERY_BUILD)/signoff/$(1)/parasitics/$(2).spef SDC=sdc/$(1)_func.sdc \
	  LIB_FILES="$(RECOVERY_LIBS_$(1)_$(2))",$(RECOVERY_DATA)/$(1).final_$(2))
endef

recovery-table:
	@rm -rf $(RECOVERY_DIR)
	@mkdir -p $(RECOVERY_DATA)
	$(foreach level,seq_slice seq_top,$(foreach stage,$(RECOVERY_STAGES),\
	  $(call recovery_extract,$(RECOVERY_BUILD)/$(level)/$(stage).odb,$(RECOVERY_DATA)/$(level).$(stage),,$(RECOVERY_DATA)/$(level).$(stage))))
	$(foreach level,seq_slice seq_top,\
	  $(call recovery_extract,$(RECOVERY_BUILD)/$(level)_b0/14_final.odb,$(RECOVERY_DATA)/$(level)_b0.14_final,,$(RECOVERY_DATA)/$(level)_b0.14_final))
	$(foreach name,seq_slice seq_slice_b0 seq_top seq_top_b0,$(foreach corner,SS FF,\
	  $(call recovery_timing,$(name),$(corner))))
	@python3 flow/recovery_table.py --build $(RECOVERY_BUILD) --data $(RECOVERY_DATA) --out $(RECOVERY_DIR)

# Where the hold buffers of one layout lead, by unit and pin, without
# timing: make hold-ends HOLD_DB=path/to/database.odb
.PHONY: hold-ends
hold-ends:
	@test -f "$(HOLD_DB)" || { echo "HOLD ENDS FAIL: cannot run, no database '$(HOLD_DB)'"; exit 1; }
	@HOLD_DB=$(HOLD_DB) $(PNR) $(RECOVERY_PNR_FLAGS) -log $(BUILD)/hold_ends.log flow/hold_ends.tcl > /dev/null 2>&1; \
	  status=$$?; grep -A100 '^unit ' $(BUILD)/hold_ends.log | grep -v '^\[' ; \
	  if [ $$status -ne 0 ] || ! grep -q '^HOLD ENDS DONE' $(BUILD)/hold_ends.log; then \
	    echo "HOLD ENDS FAIL: ended with status $$status"; exit 1; fi
