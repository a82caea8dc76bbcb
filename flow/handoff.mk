# Hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_THREADS := 4
HANDOFF_CORNERS := ss tt ff
HANDOFF_REVISIONS := a0 b0
HANDOFF_TOP_REVISIONS := a1

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS) $(HANDOFF_TOP_REVISIONS))

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS) $(HANDOFF_TOP_REVISIONS))

# Inputs of each revision
# They are named by path and not as prerequisites, so that the hand-off
# packages the databases as they were built and signed off, and never
# starts their flows. A revision whose databases are missing stops at its
# input check.
HANDOFF_STAGE_a0 := 11_final
HANDOFF_DIR_seq_slice_a0 := $(BUILD)/seq_slice
HANDOFF_DIR_seq_top_a0 := $(BUILD)/seq_top
HANDOFF_VIEWS_a0 := $(BUILD)/seq_top/views
HANDOFF_SDC_seq_slice_a0 := sdc/seq_slice
HANDOFF_SDC_seq_top_a0 := sdc/seq_top
HANDOFF_SDC_ALL_seq_slice_a0 := $(SLICE_SDC_ALL)
HANDOFF_SDC_ALL_seq_top_a0 := $(TOP_SDC_ALL)

HANDOFF_STAGE_b0 := 14_final
HANDOFF_DIR_seq_slice_b0 := $(BUILD)/seq_slice_b0
HANDOFF_DIR_seq_top_b0 := $(BUILD)/seq_top_b0
HANDOFF_VIEWS_b0 := $(BUILD)/seq_top_b0/views
HANDOFF_SDC_seq_slice_b0 := sdc/seq_slice_b0
HANDOFF_SDC_seq_top_b0 := sdc/seq_top_b0
HANDOFF_SDC_ALL_seq_slice_b0 := $(SLICE_B0_SDC_ALL)
HANDOFF_SDC_ALL_seq_top_b0 := $(TOP_B0_SDC_ALL)

$(foreach revision,$(HANDOFF_REVISIONS),$(eval HANDOFF_SLICE_VIEWS_$(revision) := $(HANDOFF_VIEWS_$(revision))/seq_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS_$(revision))/seq_slice_$(corner).lib)))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,seq_slice seq_top,$(eval \
  HANDOFF_DB_$(level)_$(revision) := $(HANDOFF_DIR_$(level)_$(revision))/$(HANDOFF_STAGE_$(revision)))))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval HANDOFF_BUILT_FROM_$(revision) := $(HANDOFF_SLICE_VIEWS_$(revision))))

# A1 changes the top alone, in metal, on A0's slice, so it ships the top's
# views with A0's slice views, and A0's top abstract. Its final stage must
# have been built on A0's final layout and slow slice view as they stand.
HANDOFF_STAGE_a1 := 14_final
HANDOFF_BASE_a1 := a0
HANDOFF_DIR_seq_top_a1 := $(A1_BUILD)
HANDOFF_DB_seq_top_a1 := $(A1_BUILD)/$(HANDOFF_STAGE_a1)
HANDOFF_DB_seq_slice_a1 := $(HANDOFF_DB_seq_slice_a0)
HANDOFF_VIEWS_a1 := $(HANDOFF_VIEWS_a0)
HANDOFF_SLICE_VIEWS_a1 := $(HANDOFF_SLICE_VIEWS_a0)
HANDOFF_SDC_seq_slice_a1 := $(HANDOFF_SDC_seq_slice_a0)
HANDOFF_SDC_seq_top_a1 := sdc/seq_top
HANDOFF_SDC_ALL_seq_top_a1 := $(TOP_SDC_ALL)
HANDOFF_BUILT_FROM_a1 := $(HANDOFF_DB_seq_top_a0).def $(HANDOFF_VIEWS_a0)/seq_slice_ss.lib

# Kit Liberty of each corner, to which the top adds the slice's view
HANDOFF_LIBS_ss := $(SS_LIBS)
HANDOFF_LIBS_tt := $(CORNER_LIBS_tt)
HANDOFF_LIBS_ff := $(FF_LIBS)

# Check that every input exists and is not empty, that the GDS and the
# netlist were written from the final database as it stands, by the hashes
# that the GDS rule and the final stage recorded, and that the top's final
# stage was built from the files given (the slice views, or for A1 A0's
# final layout), as its signature records them. Then sign the inputs that
# were checked.
# $(1) files, $(2) records of hashes, $(3) the top's final signature,
# $(4) files that the top was built from
define handoff_inputs
	@mkdir -p $(dir $@)
	@for file in $(1) $(2) $(3); do \
	  test -s $$file || { echo "missing input: $$file"; exit 1; }; \
	done
	@for record in $(2); do \
	  changed=$$(sha256sum --check --quiet $$record 2> /dev/null | sed 's/: FAILED.*//'); \
	  test -z "$$changed" || { echo "stale input: $$(echo $$changed) changed since $$record was written"; exit 1; }; \
	done
	@for file in $(4); do \
	  recorded=$$(awk -v file=$$file '$$2 == file {print $$1; exit}' $(3)); \
	  test "$$recorded" = "$$(sha256sum $$file | cut -d ' ' -f 1)" \
	    || { echo "stale input: $$file is not the file that $(3) records"; exit 1; }; \
	done
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Copy of a file, redone when its content changes
# $(1) copy, $(2) file, $(3) signature, $(4) rule that must run first
define handoff_copy
$(3): $(4) FORCE
	$$(call signature,$(2),)

$(1): $(3)
	@mkdir -p $$(dir $$@)
	cp $(2) $$@
endef

# Views of one level in one revision
# $(1) revision, $(2) level
define handoff_level
HANDOFF_INPUTS_$(2)_$(1) := $(HANDOFF_DB_$(2)_$(1)).odb $(HANDOFF_DB_$(2)_$(1)).v $(HANDOFF_DIR_$(2)_$(1))/$(2).gds \
  $(HANDOFF_SLICE_VIEWS_$(1)) $(HANDOFF_SDC_$(2)_$(1))_func.sdc $(HANDOFF_SDC_$(2)_$(1))_shift.sdc
HANDOFF_RECORDS_$(2)_$(1) := $(HANDOFF_DIR_$(2)_$(1))/$(2).gds.sha256 $(HANDOFF_DB_$(2)_$(1)).v.sha256

$(HANDOFF_WORK)/$(1)/$(2)/inputs.sig: FORCE
	$$(call handoff_inputs,$$(HANDOFF_INPUTS_$(2)_$(1)),$$(HANDOFF_RECORDS_$(2)_$(1)),$(HANDOFF_DIR_seq_top_$(1))/$(HANDOFF_STAGE_$(1)).sig,$(HANDOFF_BUILT_FROM_$(1)))

# Copy the GDS and the final netlist
$$(eval $$(call handoff_copy,$(HANDOFF)/$(1)/$(2)/$(2).gds,$(HANDOFF_DIR_$(2)_$(1))/$(2).gds,\
  $(HANDOFF_WORK)/$(1)/$(2)/$(2).gds.sig,$(HANDOFF_WORK)/$(1)/$(2)/inputs.sig))
$$(eval $$(call handoff_copy,$(HANDOFF)/$(1)/$(2)/$(2).v,$(HANDOFF_DB_$(2)_$(1)).v,\
  $(HANDOFF_WORK)/$(1)/$(2)/$(2).v.sig,$(HANDOFF_WORK)/$(1)/$(2)/inputs.sig))

# Environment of the level's sessions at one corner, and what they read
HANDOFF_ENV_$(2)_$(1) = DATABASE=$(HANDOFF_DB_$(2)_$(1)).odb CORNER=$$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  LEF_FILES="$(KIT_LEFS) $(if $(filter seq_top,$(2)),$(HANDOFF_VIEWS_$(1))/seq_slice.lef)" \
  LIB_FILES="$$(HANDOFF_LIBS_$$(1)) $(if $(filter seq_top,$(2)),$(HANDOFF_VIEWS_$(1))/seq_slice_$$(1).lib)" \
  SPEF_FILE=$(HANDOFF)/$(1)/$(2)/$(2)_$$(1).spef ARRIVAL_CLOCKS="core_clk $(if $(filter seq_top,$(2)),apb_clk)" \
  LAYOUT_THREADS=$(HANDOFF_THREADS)
HANDOFF_READS_$(2)_$(1) = $(HANDOFF_DB_$(2)_$(1)).odb $(HANDOFF_SDC_ALL_$(2)_$(1)) flow/handoff_timing.tcl flow/common.tcl \
  $(if $(filter seq_top,$(2)),$(HANDOFF_VIEWS_$(1))/seq_slice.lef $(HANDOFF_VIEWS_$(1))/seq_slice_$$(1).lib)
HANDOFF_SETTINGS_$(2)_$(1) = $$(1) $(KIT_LEFS) $$(HANDOFF_LIBS_$$(1)) $(PLATFORM_DIR)

# Extract the final database and time the functional mode on it at SS.
# The rules hold one model, so TT and FF take the same parasitics, as they
# do in sign-off. The extractor's threads can change a few figures in the
# fifth digit from one run to the next, so the file is copied rather than
# extracted again.
$(HANDOFF_WORK)/$(1)/$(2)/func_ss.arrival.sig: $(HANDOFF_WORK)/$(1)/$(2)/inputs.sig FORCE
	$$(call signature,$$(call HANDOFF_READS_$(2)_$(1),ss),$$(call HANDOFF_SETTINGS_$(2)_$(1),ss))

$(HANDOFF)/$(1)/$(2)/$(2)_ss.spef $(HANDOFF_WORK)/$(1)/$(2)/func_ss.arrival &: $(HANDOFF_WORK)/$(1)/$(2)/func_ss.arrival.sig
	@mkdir -p $(HANDOFF)/$(1)/$(2)
	@echo "parasitics and func timing of $(2) $(1) at ss"
	@$$(call HANDOFF_ENV_$(2)_$(1),ss) EXTRACT=1 SDC=$(HANDOFF_SDC_$(2)_$(1))_func.sdc \
	  ARRIVAL_FILE=$(HANDOFF_WORK)/$(1)/$(2)/func_ss.arrival \
	  $$(call layout_stage,flow/handoff_timing.tcl,$(HANDOFF_WORK)/$(1)/$(2)/func_ss.log)

$$(foreach corner,tt ff,$$(eval $$(call handoff_copy,$(HANDOFF)/$(1)/$(2)/$(2)_$$(corner).spef,\
  $(HANDOFF)/$(1)/$(2)/$(2)_ss.spef,$(HANDOFF_WORK)/$(1)/$(2)/$(2)_$$(corner).spef.sig,$(HANDOFF)/$(1)/$(2)/$(2)_ss.spef)))

# Time the functional mode at TT and FF, and the shift mode at every corner,
# on the parasitics of that corner
HANDOFF_FUNC_$(2)_$(1) := $(HANDOFF_WORK)/$(1)/$(2)/func_tt.arrival $(HANDOFF_WORK)/$(1)/$(2)/func_ff.arrival
HANDOFF_SHIFT_$(2)_$(1) := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/$(2)/shift_$(corner).arrival)

$$(HANDOFF_FUNC_$(2)_$(1):=.sig): $(HANDOFF_WORK)/$(1)/$(2)/func_%.arrival.sig: $(HANDOFF)/$(1)/$(2)/$(2)_%.spef FORCE
	$$(call signature,$$< $$(call HANDOFF_READS_$(2)_$(1),$$*),func $$(call HANDOFF_SETTINGS_$(2)_$(1),$$*))

$$(HANDOFF_SHIFT_$(2)_$(1):=.sig): $(HANDOFF_WORK)/$(1)/$(2)/shift_%.arrival.sig: $(HANDOFF)/$(1)/$(2)/$(2)_%.spef FORCE
	$$(call signature,$$< $$(call HANDOFF_READS_$(2)_$(1),$$*),shift $$(call HANDOFF_SETTINGS_$(2)_$(1),$$*))

$$(HANDOFF_FUNC_$(2)_$(1)): $(HANDOFF_WORK)/$(1)/$(2)/func_%.arrival: $(HANDOFF_WORK)/$(1)/$(2)/func_%.arrival.sig
	@echo "func timing of $(2) $(1) at $$*"
	@$$(call HANDOFF_ENV_$(2)_$(1),$$*) EXTRACT=0 SDC=$(HANDOFF_SDC_$(2)_$(1))_func.sdc ARRIVAL_FILE=$$@ \
	  $$(call layout_stage,flow/handoff_timing.tcl,$(HANDOFF_WORK)/$(1)/$(2)/func_$$*.log)

$$(HANDOFF_SHIFT_$(2)_$(1)): $(HANDOFF_WORK)/$(1)/$(2)/shift_%.arrival: $(HANDOFF_WORK)/$(1)/$(2)/shift_%.arrival.sig
	@echo "shift timing of $(2) $(1) at $$*"
	@$$(call HANDOFF_ENV_$(2)_$(1),$$*) EXTRACT=0 SDC=$(HANDOFF_SDC_$(2)_$(1))_shift.sdc ARRIVAL_FILE=$$@ \
	  $$(call layout_stage,flow/handoff_timing.tcl,$(HANDOFF_WORK)/$(1)/$(2)/shift_$$*.log)

# Write each mode's constraints as one file, with the register nearest the
# mean clock arrival of every corner written in
HANDOFF_SDC_FILES_$(2)_$(1) := $(HANDOFF)/$(1)/$(2)/$(2)_func.sdc $(HANDOFF)/$(1)/$(2)/$(2)_shift.sdc

$$(HANDOFF_SDC_FILES_$(2)_$(1):$(HANDOFF)/%=$(HANDOFF_WORK)/%.sig): $(HANDOFF_WORK)/$(1)/$(2)/$(2)_%.sdc.sig: \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/$(2)/%_$(corner).arrival) FORCE
	$$(call signature,$(HANDOFF_SDC_ALL_$(2)_$(1)) flow/handoff_sdc.py \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/$(2)/$$*_$(corner).arrival),$(1))

$$(HANDOFF_SDC_FILES_$(2)_$(1)): $(HANDOFF)/$(1)/$(2)/$(2)_%.sdc: $(HANDOFF_WORK)/$(1)/$(2)/$(2)_%.sdc.sig
	@python3 flow/handoff_sdc.py $(HANDOFF_SDC_$(2)_$(1))_$$*.sdc $$@ \
	  --title "$(2) constraints, $$* mode, revision $(1)" \
	  --arrivals $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/$(2)/$$*_$(corner).arrival)

HANDOFF_FILES_$(2)_$(1) := $(addprefix $(HANDOFF)/$(1)/$(2)/$(2),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) _func.sdc _shift.sdc)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_level,$(revision),seq_slice)))
$(foreach revision,$(HANDOFF_REVISIONS) $(HANDOFF_TOP_REVISIONS),$(eval $(call handoff_level,$(revision),seq_top)))

# Slice views of each revision
# The slice's abstract and Liberty are copies of the views that the top was
# built and signed off with, so that integration sees the same figures
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach view,seq_slice.lef $(foreach corner,$(HANDOFF_CORNERS),seq_slice_$(corner).lib),\
  $(eval $(call handoff_copy,$(HANDOFF)/$(revision)/seq_slice/$(view),$(HANDOFF_VIEWS_$(revision))/$(view),\
  $(HANDOFF_WORK)/$(revision)/seq_slice/$(view).sig,$(HANDOFF_WORK)/$(revision)/seq_slice/inputs.sig))))

# Top abstract of each revision, from the top's final database with the
# slice's abstract loaded
define handoff_top_abstract
$(HANDOFF_WORK)/$(1)/seq_top/seq_top.lef.sig: $(HANDOFF_WORK)/$(1)/seq_top/inputs.sig FORCE
	$$(call signature,$(HANDOFF_DB_seq_top_$(1)).odb $(HANDOFF_VIEWS_$(1))/seq_slice.lef flow/handoff_abstract.tcl \
	  flow/common.tcl,$(KIT_LEFS))

$(HANDOFF)/$(1)/seq_top/seq_top.lef: $(HANDOFF_WORK)/$(1)/seq_top/seq_top.lef.sig
	@mkdir -p $$(dir $$@)
	@echo "abstract of seq_top $(1)"
	@DATABASE=$(HANDOFF_DB_seq_top_$(1)).odb VIEW_FILE=$$@ \
	  LEF_FILES="$(KIT_LEFS) $(HANDOFF_VIEWS_$(1))/seq_slice.lef" LIB_FILES="" \
	  LAYOUT_THREADS=$(HANDOFF_THREADS) \
	  $$(call layout_stage,flow/handoff_abstract.tcl,$(HANDOFF_WORK)/$(1)/seq_top/lef.log)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_top_abstract,$(revision))))

# A metal-only revision keeps every pin, the outline and the layers that
# the abstract blocks, so its abstract is a copy of its base revision's
$(foreach revision,$(HANDOFF_TOP_REVISIONS),$(eval $(call handoff_copy,$(HANDOFF)/$(revision)/seq_top/seq_top.lef,\
  $(HANDOFF)/$(HANDOFF_BASE_$(revision))/seq_top/seq_top.lef,$(HANDOFF_WORK)/$(revision)/seq_top/seq_top.lef.sig,\
  $(HANDOFF)/$(HANDOFF_BASE_$(revision))/seq_top/seq_top.lef)))

# Timing models of each revision's top, from its parasitics
define handoff_top_models
# Constraints of the timing models, without the driving cells
$(HANDOFF_WORK)/$(1)/seq_top/model.sdc.sig: $(HANDOFF_WORK)/$(1)/seq_top/inputs.sig FORCE
	$$(call signature,$(HANDOFF_SDC_ALL_seq_top_$(1)) flow/handoff_sdc.py,)

$(HANDOFF_WORK)/$(1)/seq_top/model.sdc: $(HANDOFF_WORK)/$(1)/seq_top/model.sdc.sig
	@python3 flow/handoff_sdc.py --model $(HANDOFF_SDC_seq_top_$(1))_func.sdc $$@

# Write the timing model of one corner on that corner's parasitics, in a
# session of its own, because a second corner loaded beside the first gives
# the fast model the slow clock-to-output
HANDOFF_MODELS_$(1) := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/seq_top/seq_top_$(corner).lib)

$$(HANDOFF_MODELS_$(1):$(HANDOFF)/%=$(HANDOFF_WORK)/%.sig): $(HANDOFF_WORK)/$(1)/seq_top/seq_top_%.lib.sig: \
    $(HANDOFF)/$(1)/seq_top/seq_top_%.spef $(HANDOFF_WORK)/$(1)/seq_top/model.sdc FORCE
	$$(call signature,$(HANDOFF)/$(1)/seq_top/seq_top_$$*.spef $(HANDOFF_WORK)/$(1)/seq_top/model.sdc \
	  $$(call HANDOFF_READS_seq_top_$(1),$$*),$$(call HANDOFF_SETTINGS_seq_top_$(1),$$*))

$$(HANDOFF_MODELS_$(1)): $(HANDOFF)/$(1)/seq_top/seq_top_%.lib: $(HANDOFF_WORK)/$(1)/seq_top/seq_top_%.lib.sig
	@echo "timing model of seq_top $(1) at $$*"
	@$$(call HANDOFF_ENV_seq_top_$(1),$$*) EXTRACT=0 SDC=$(HANDOFF_WORK)/$(1)/seq_top/model.sdc \
	  MODEL_FILE=$$@ MODEL_LIBRARY=seq_top_$$* MODEL_CELL=seq_top \
	  $$(call layout_stage,flow/handoff_timing.tcl,$(HANDOFF_WORK)/$(1)/seq_top/model_$$*.log)
endef

$(foreach revision,$(HANDOFF_REVISIONS) $(HANDOFF_TOP_REVISIONS),$(eval $(call handoff_top_models,$(revision))))

# Manifest of each revision, which fails on a view that is missing or empty.
# A metal-only revision's manifest also lists its base revision's slice
# views, and is written after the base's.
# $(1) revision
define handoff_manifest
HANDOFF_LISTED_$(1) := $(HANDOFF_FILES_seq_slice_$(1)) $(HANDOFF_FILES_seq_top_$(1)) \
  $(if $(HANDOFF_BASE_$(1)),$(HANDOFF)/$(HANDOFF_BASE_$(1))/manifest.txt)

$(HANDOFF_WORK)/$(1)/manifest.txt.sig: $$(HANDOFF_LISTED_$(1)) FORCE
	$$(call signature,$$(HANDOFF_LISTED_$(1)) flow/handoff_manifest.py,\
	  $(HANDOFF_DB_seq_slice_$(1)) $(HANDOFF_DB_seq_top_$(1)) $(HANDOFF_VIEWS_$(1)))

$(HANDOFF)/$(1)/manifest.txt: $(HANDOFF_WORK)/$(1)/manifest.txt.sig
	python3 flow/handoff_manifest.py $(HANDOFF)/$(1) --revision $(1) \
	  --slice-database $(HANDOFF_DB_seq_slice_$(1)) --top-database $(HANDOFF_DB_seq_top_$(1)) \
	  --views $(HANDOFF_VIEWS_$(1)) --sdc $(HANDOFF_SDC_seq_slice_$(1)) $(HANDOFF_SDC_seq_top_$(1)) \
	  $(if $(HANDOFF_BASE_$(1)),--base $(HANDOFF_BASE_$(1))) --output $$@

handoff-$(1): $(HANDOFF)/$(1)/manifest.txt
endef

$(foreach revision,$(HANDOFF_REVISIONS) $(HANDOFF_TOP_REVISIONS),$(eval $(call handoff_manifest,$(revision))))
