# A1: the metal-only revision of the top, as a patch on a copy of the sources

A1_BUILD := $(BUILD)/seq_top_a1
A1_SRC := $(A1_BUILD)/src
A1_PATCH := eco/seq_top_a1.patch
A1_SYNTH := $(A1_BUILD)/synth

.PHONY: top-a1-src top-a1-synth

top-a1-src: $(A1_SRC)/patched
top-a1-synth: $(A1_SYNTH)/seq_top.v

# Copy the sources that the patch may touch, then apply it. The copy is
# made again whenever a source or the patch changes.
$(A1_BUILD)/src.sig: FORCE
	$(call signature,$(A1_PATCH) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard model/*.sv) \
	  $(wildcard model/cells/*.sv),)

$(A1_SRC)/patched: $(A1_BUILD)/src.sig
	@rm -rf $(A1_SRC)
	@mkdir -p $(A1_SRC)
	@cp -r rtl tb model $(A1_SRC)/
	@patch -d $(A1_SRC) -p1 --no-backup-if-mismatch < $(A1_PATCH) > $(A1_BUILD)/patch.log \
	  || { cat $(A1_BUILD)/patch.log; exit 1; }
	@grep -c '^patching file' $(A1_BUILD)/patch.log | sed 's/^/A1 patch applied to /; s/$$/ files/'
	@touch $@

# Synthesis of the A1 sources, as the top's, for the equivalence proof of
# the patched layout
A1_RTL = $(patsubst rtl/%,$(A1_SRC)/rtl/%,$(TOP_RTL))

$(A1_BUILD)/synth.sig: $(A1_SRC)/patched $(TOP_VIEWS)/seq_slice_ss.lib FORCE
	$(call signature,$(A1_PATCH) $(TOP_RTL) $(TOP_SDC_ALL) $(SYNTH_SCRIPT) flow/kit.mk tools/tools.mk \
	  $(TOP_VIEWS)/seq_slice_ss.lib,$(TOP_SS_LIBS))

$(A1_SYNTH)/seq_top.v: $(A1_BUILD)/synth.sig
	$(call synthesize,seq_top,$(A1_RTL),$(TOP_SDC),$(A1_SYNTH),$(TOP_SS_LIBS),scan_out,rst_n presetn)
	@grep -h "^cells\|^registers\|^area\|^worst" $(A1_SYNTH)/results.rpt
