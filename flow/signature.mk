# Content signatures

# Each rule that builds a file depends on a signature of its inputs and
# settings, which is rewritten only when their content changes, so that a
# fresh checkout or a file saved again unchanged redoes nothing, and a
# changed one redoes the rules behind it. Hashing a missing input stops the
# build.
# $(1) files, $(2) settings
define signature
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new || { rm -f $@.new; echo "cannot sign $@"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(basename $@)"; fi
endef

# Record the build inputs that a signature holds beside the file written
# from them, so that the hand-off can check that neither has changed since
# $(1) signature, $(2) file written
define record_inputs
	@{ awk -v build=$(BUILD)/ 'index($$2, build) == 1' $(1); sha256sum $(2); } > $(2).sha256
endef

.PHONY: FORCE
FORCE:

# Delete a file whose rule failed, because its signature was already
# rewritten and a partial file would otherwise pass as up to date
.DELETE_ON_ERROR:
