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
# The patched tree is made in a staging folder, and only files whose content differs are copied
# into the copy, so that its own synthesis stamp sees unchanged inputs and does not run again.
$(ECO_DESIGN): $(ECO_DIR)/src.hash
	rm -rf $(ECO_DIR)/staging
	mkdir -p $(ECO_DIR)/staging $(ECO_SRC)
	tar -cf - $(sort $(ECO_COPIED)) | tar -xf - -C $(ECO_DIR)/staging
	patch -p1 --no-backup-if-mismatch --forward -d $(ECO_DIR)/staging < $(ECO_PATCH)
	cd $(ECO_DIR)/staging && find . -type f | while read -r file; do \
		cmp -s "$$file" "../src/$$file" || { mkdir -p "../src/$$(dirname "$$file")" && cp "$$file" "../src/$$file"; } || exit 1; \
	done
	cd $(ECO_SRC) && find . -path ./build -prune -o -type f -print | while read -r file; do \
		[ -e "../staging/$$file" ] || rm "$$file" || exit 1; \
	done
	rm -rf $(ECO_DIR)/staging
	python3 eco/write_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@
