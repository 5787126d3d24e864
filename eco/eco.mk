# ============================================================================
# eco.mk : ECOs on the frozen release 1.0 layout
# ============================================================================

# ----------------------------------------------------------------------------
# Releases
# ----------------------------------------------------------------------------
# Each ECO stands in a folder of its own: patches of the sources, applied in
# name order after those of the ECO it builds on, and a script that changes
# the routed partition of that ECO (release 1.0's for the first). The top
# keeps its layout. The last ECO is the one that ships.
ECOS        := eco1 eco2
ECO_NAME    := $(lastword $(ECOS))
ECO_SOURCES := rtl tb model tests

# Release 1.1: a line lost whole at the input queue
ECO_BASE_eco1              :=
ECO_SCRIPT_flk_stream_eco1 := eco/eco1/flk_stream_fix.tcl
ECO_HOLD_PREFIX_eco1       := hold_fix

# Release 1.2: two lines cut in a row at the input queue
ECO_BASE_eco2              := eco1
ECO_SCRIPT_flk_stream_eco2 := eco/eco2/flk_stream_fix.tcl
ECO_HOLD_PREFIX_eco2       := hold_eco2

# The 150 MHz speed grade (release 3.0): release 1.2's sources with the
# grade's own patches, which stand apart from the ECOs in grade/150
GRADES                := 150
ECO_BASE_grade_150    := eco2
ECO_PATCHES_grade_150  = $(sort $(wildcard grade/150/*.patch))

# The core clock of each grade, for the simulations of the own checks
CORE_PERIOD_150 := 6.6665
CORE_HALF_150   := 3.33325
ACLK_PERIOD_150 := 13.333
CORE_PERIOD     := $(if $(GRADE),$(CORE_PERIOD_$(GRADE)),7.692)
CORE_HALF       := $(if $(GRADE),$(CORE_HALF_$(GRADE)),3.846)
ACLK_PERIOD     := $(if $(GRADE),$(ACLK_PERIOD_$(GRADE)),15.384)

# An ECO's patches, and its chain of ECOs from the first on
ECO_PATCHES        = $(or $(ECO_PATCHES_$(1)),$(sort $(wildcard eco/$(1)/*.patch)))
ECO_CHAIN          = $(if $(1),$(call ECO_CHAIN,$(ECO_BASE_$(1))) $(1))
ECO_CHAIN_PATCHES  = $(foreach eco,$(call ECO_CHAIN,$(1)),$(call ECO_PATCHES,$(eco)))

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------
# build/NAME holds the sources with the patches of NAME's chain applied. A
# patch must apply exactly: no fuzz, no offset and no reversed hunk.
define eco_copy_rules
build/$(1).sig: FORCE
	@$$(STAMP) $$@ $$(shell find $(ECO_SOURCES) -type f | sort) $$(call ECO_CHAIN_PATCHES,$(1))

build/$(1)/patched: build/$(1).sig
	@echo "== $(1) patched copy"
	@rm -rf build/$(1)
	@mkdir -p build/$(1)
	@cp -r $(ECO_SOURCES) build/$(1)/
	@for patch in $$(call ECO_CHAIN_PATCHES,$(1)); do \
	  patch -d build/$(1) -p1 -F0 --forward --batch --no-backup-if-mismatch < $$$$patch > build/$(1).log 2>&1 \
	    && ! grep -q 'with fuzz\|(offset' build/$(1).log \
	    || { cat build/$(1).log; echo "== $$$$patch does not apply cleanly"; rm -rf build/$(1); exit 1; }; \
	done
	@touch $$@
endef
$(foreach eco,$(ECOS) $(addprefix grade_,$(GRADES)),$(eval $(call eco_copy_rules,$(eco))))

# The copy of the ECO that make builds, or of every ECO
ECO_COPY := build/$(or $(ECO),$(ECO_NAME))

.PHONY: eco-copy grade-copy
eco-copy: $(foreach eco,$(or $(ECO),$(ECOS)),build/$(eco)/patched)

grade-copy: $(foreach grade,$(or $(GRADE),$(GRADES)),build/grade_$(grade)/patched)
