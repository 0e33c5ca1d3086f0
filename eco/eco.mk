# Revision 2 sources

MECO_SRC := build/meco/src
MECO_PATCHES := eco/rev2_rtl.patch $(wildcard eco/rev2_tb.patch)
MECO_INPUTS := $(sort $(shell find rtl tb -type f)) $(MECO_PATCHES)
MECO_STAMP := build/meco/inputs.sha256
MECO_APPLIED := build/meco/applied.txt

.PHONY: meco_sources

# Hash the sources and patches, so that the copy is redone when their content changes
$(MECO_STAMP): $(MECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(MECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "meco_sources: inputs changed"; fi

# Copy rtl/ and tb/ and apply the patches
# A hunk that needs fuzz or an offset fails as well, because the patches are made against the
# frozen sources and a shifted context means that those have changed under them.
meco_sources: $(MECO_APPLIED)
$(MECO_APPLIED): $(MECO_STAMP)
	rm -rf $(MECO_SRC) $@ && mkdir -p $(MECO_SRC)
	cp -r rtl tb $(MECO_SRC)/
	@for file in $(MECO_PATCHES); do \
		echo "meco_sources: applying $$file"; \
		output=$$(patch -d $(MECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$file 2>&1) || \
			{ echo "$$output"; echo "meco_sources: FAILED, $$file does not apply to rtl/ and tb/"; exit 1; }; \
		echo "$$output"; \
		if grep -q "succeeded at" <<< "$$output"; then echo "meco_sources: FAILED, $$file applies only at an offset"; exit 1; fi; \
		sha256sum $$file >> $@; \
	done
	@[ -f eco/rev2_tb.patch ] || echo "meco_sources: no eco/rev2_tb.patch yet, tb/ copied unchanged"
	@echo "meco_sources: $(MECO_SRC) holds rtl/ and tb/ with $(strip $(MECO_PATCHES))"
