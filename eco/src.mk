# ECO sources

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/saturating_counters.patch
ECO_DESIGN := $(ECO_DIR)/design.json

# The patched copy holds every tracked file that synthesis, the benches and the documents read.
# It is made again only when the patch or one of those files changes in content.
ECO_COPIED = Makefile design.json $(shell git ls-files rtl tb model doc tests/cases flow constraints scripts)

.PHONY: eco-src
eco-src: $(ECO_DESIGN)

$(ECO_DIR)/src.hash: FORCE
	@mkdir -p $(ECO_DIR)
	@{ for file in $(sort $(ECO_COPIED)) $(ECO_PATCH); do echo "$$file"; cat "$$file"; done; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of the patched copy changed"; fi

# Copy the tracked files and apply the patch
$(ECO_DESIGN): $(ECO_DIR)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -cf - $(sort $(ECO_COPIED)) | tar -xf - -C $(ECO_SRC)
	patch -p1 --no-backup-if-mismatch --forward -d $(ECO_SRC) < $(ECO_PATCH)
	python3 eco/write_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@
