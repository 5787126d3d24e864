# ============================================================================
# eco.mk : ECOs on the frozen release 1.0 layout
# ============================================================================

# ----------------------------------------------------------------------------
# Release 1.1
# ----------------------------------------------------------------------------
# The sources' changes stand in patches, applied in name order to a copy of
# the sources in build/ECO_NAME. The routed partition gets the change by its
# ECO script, and the top keeps its layout.
ECO_NAME              := eco1
ECO_SOURCES           := rtl tb model tests
ECO_PATCHES           := $(sort $(wildcard eco/*.patch))
ECO_SCRIPT_flk_stream := eco/flk_stream_fix.tcl

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# A patch must apply exactly: no fuzz, no offset and no reversed hunk
ECO_COPY := build/$(ECO_NAME)

$(ECO_COPY).sig: FORCE
	@$(STAMP) $@ $(shell find $(ECO_SOURCES) -type f | sort) $(ECO_PATCHES)

$(ECO_COPY)/patched: $(ECO_COPY).sig
	@echo "== $(ECO_NAME) patched copy"
	@rm -rf $(ECO_COPY)
	@mkdir -p $(ECO_COPY)
	@cp -r $(ECO_SOURCES) $(ECO_COPY)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_COPY) -p1 -F0 --forward --batch --no-backup-if-mismatch < $$patch > $(ECO_COPY).log 2>&1 \
	    && ! grep -q 'with fuzz\|(offset' $(ECO_COPY).log \
	    || { cat $(ECO_COPY).log; echo "== $$patch does not apply cleanly"; rm -rf $(ECO_COPY); exit 1; }; \
	done
	@touch $@

.PHONY: eco-copy
eco-copy: $(ECO_COPY)/patched
