# ============================================================================
# handoff.mk : hand-off views, timing summary and hold-buffer report
# ============================================================================

# The routed levels are taken as they stand and never rebuilt here, so that
# a hand-off can't race a flow run in build/. Their full paths keep them
# apart from the stage rules, and make flow brings them up to date.
# Each release's layouts and hand-off carry its number (build/flk_top_32,
# build/handoff_32). make handoff hands off both releases, and REL=N on the
# command line one of them.
HANDOFF_SUFFIX            := _$(REL)
HANDOFF_DIR               ?= build/handoff$(HANDOFF_SUFFIX)
HANDOFF_FROM              := $(CURDIR)/build
HANDOFF_LAYOUT_flk_stream := $(HANDOFF_FROM)/flk_stream$(HANDOFF_SUFFIX)/11_eco
HANDOFF_LAYOUT_flk_top    := $(HANDOFF_FROM)/flk_top$(HANDOFF_SUFFIX)/11_eco
HANDOFF_GDS_flk_stream    := $(HANDOFF_FROM)/flk_stream$(HANDOFF_SUFFIX)/flk_stream.gds
HANDOFF_GDS_flk_top       := $(HANDOFF_FROM)/flk_top$(HANDOFF_SUFFIX)/flk_top.gds
HANDOFF_BLOCK_LEF         := $(HANDOFF_FROM)/flk_stream$(HANDOFF_SUFFIX)/flk_stream.lef
HANDOFF_LEVELS    := flk_stream flk_top
HANDOFF_TOP       := flk_top
HANDOFF_BLOCK     := flk_stream
HANDOFF_INSTANCES := u_stream0 u_stream1 u_stream2 u_stream3
HANDOFF_PATHS     := 3
HANDOFF_LOGS       = $(HANDOFF_DIR)/logs

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The kit's nominal extraction rules are the only ones that match the
# sign-off's. Its open max and min rules give about three times the
# capacitance, so the corners scale the nominal capacitance by 12%, as the
# sign-off does, and keep the resistance.
HANDOFF_CAP_max   := 1.12
HANDOFF_CAP_min   := 0.88
HANDOFF_RC_slow   := max
HANDOFF_RC_fast   := min

# The cells' Liberty is the platform's copy, as in the layout stages. The
# paths are spelt out because this file is read ahead of the kit's part of
# the Makefile.
HANDOFF_CELLS     := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_SRAMS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_STD_slow  := $(HANDOFF_CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_STD_typ   := $(HANDOFF_CELLS)/sg13g2_stdcell_typ_1p20V_25C.lib
HANDOFF_STD_fast  := $(HANDOFF_CELLS)/sg13g2_stdcell_fast_1p32V_m40C.lib
HANDOFF_SRAM_slow := slow_1p08V_125C
HANDOFF_SRAM_typ  := typ_1p20V_25C
HANDOFF_SRAM_fast := fast_1p32V_m55C

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# The macro names come from the own checks' make include
HANDOFF_MACROS_flk_stream := $(SRAM_LINE)
HANDOFF_MACROS_flk_top    := $(SRAM_FIFO)
HANDOFF_PARTS_flk_stream  :=
HANDOFF_PARTS_flk_top     := $(HANDOFF_BLOCK)

# handoff_lefs LEVEL: macro and partition abstracts of a level
# handoff_cells LEVEL CORNER: cell and macro Liberty of a level
# handoff_libs LEVEL CORNER: the same with the partitions' timing views
handoff_lefs  = $(foreach m,$(HANDOFF_MACROS_$(1)),$(HANDOFF_SRAMS)/lef/$(m).lef) \
                $(foreach p,$(HANDOFF_PARTS_$(1)),$(HANDOFF_DIR)/$(p)/$(p).lef)
handoff_cells = $(HANDOFF_STD_$(2)) \
                $(foreach m,$(HANDOFF_MACROS_$(1)),$(HANDOFF_SRAMS)/lib/$(m)_$(HANDOFF_SRAM_$(2)).lib)
handoff_libs  = $(call handoff_cells,$(1),$(2)) \
                $(foreach p,$(HANDOFF_PARTS_$(1)),$(HANDOFF_DIR)/$(p)/$(p)_$(2).lib)

# Nominal parasitics serve the typical view
handoff_spef = $(if $(HANDOFF_RC_$(2)),$(HANDOFF_DIR)/$(1)/$(1)_$(HANDOFF_RC_$(2)).spef,$(HANDOFF_LAYOUT_$(1)).spef)

# A grade's constraints read release 2.0's beside them, which the hand-off
# inlines into one file a mode
handoff_sdc = $(if $(GRADE),python3 scripts/handoff/sdc_inline.py $(1) -o $(2),cp $(1) $(2))

# handoff_level LEVEL: the views of one level
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).odb: $(HANDOFF_LAYOUT_$(1)).odb
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).def: $(HANDOFF_LAYOUT_$(1)).def
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_LAYOUT_$(1)).v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_GDS_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: constraints/$(1)$(SDC_GRADE)_%.sdc scripts/handoff/sdc_inline.py
	@mkdir -p $$(@D)
	$$(call handoff_sdc,$$<,$$@)

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(HANDOFF_LAYOUT_$(1)).spef scripts/handoff/spef_corner.py
	@mkdir -p $$(@D)
	python3 scripts/handoff/spef_corner.py $$< --capacitance $$(HANDOFF_CAP_$$*) -o $$@

# Supply netlist, and the top's abstract
$(HANDOFF_DIR)/$(1)/$(1)_pg.v $(if $(HANDOFF_PARTS_$(1)),$(HANDOFF_DIR)/$(1)/$(1).lef) &: \
    $(HANDOFF_DIR)/$(1)/$(1).odb flow/common/handoff_views.tcl $(call handoff_lefs,$(1))
	@mkdir -p $(HANDOFF_LOGS)
	@echo "== $(1) views"
	@IN_DB=$$< FLK_TOP=$(1) FLK_MACRO_LEFS="$(call handoff_lefs,$(1))" FLK_LIBS="$(call handoff_cells,$(1),slow)" \
	  HANDOFF_PG_NETLIST=$(HANDOFF_DIR)/$(1)/$(1)_pg.v \
	  HANDOFF_LEF=$(if $(HANDOFF_PARTS_$(1)),$(HANDOFF_DIR)/$(1)/$(1).lef) \
	  $(PNR_RUN) flow/common/handoff_views.tcl > $(HANDOFF_LOGS)/$(1)_views.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)_views.log; exit 1; }

# Constraints of the timing views, without the driving cells that the
# level above provides
$(HANDOFF_DIR)/$(1)/liberty_sdc/$(1)_%.sdc: $(HANDOFF_DIR)/$(1)/$(1)_%.sdc
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@

# One corner a session, because with several corners loaded the fast view
# gets the slow clock-to-output
$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_DIR)/$(1)/$(1).odb flow/common/handoff_liberty.tcl \
    $(HANDOFF_DIR)/$(1)/liberty_sdc/$(1)_flow.sdc $(HANDOFF_DIR)/$(1)/liberty_sdc/$(1)_crossings.sdc \
    $(HANDOFF_DIR)/$(1)/$(1)_max.spef $(HANDOFF_DIR)/$(1)/$(1)_min.spef $(HANDOFF_LAYOUT_$(1)).spef \
    $(call handoff_lefs,$(1)) $(foreach corner,slow typ fast,$(call handoff_libs,$(1),$(corner)))
	@mkdir -p $(HANDOFF_LOGS)
	@echo "== $(1) $$* timing view"
	@IN_DB=$$< FLK_TOP=$(1) CORNER=$$* FLK_MACRO_LEFS="$(call handoff_lefs,$(1))" \
	  FLK_LIBS="$$(call handoff_libs,$(1),$$*)" HANDOFF_SPEF=$$(call handoff_spef,$(1),$$*) \
	  FLK_FLOW_SDC=$(HANDOFF_DIR)/$(1)/liberty_sdc/$(1)_flow.sdc HANDOFF_VIEWS=$(HANDOFF_DIR)/$(1) \
	  $(PNR_RUN) flow/common/handoff_liberty.tcl > $(HANDOFF_LOGS)/$(1)_$$*_lib.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)_$$*_lib.log; exit 1; }

HANDOFF_VIEWS += $(foreach view,.odb .def .gds .lef .v _pg.v _max.spef _min.spef \
                   _slow.lib _typ.lib _fast.lib _func.sdc _shift.sdc _crossings.sdc,$(HANDOFF_DIR)/$(1)/$(1)$(view))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# The partition's abstract from its own abstract stage
$(HANDOFF_DIR)/$(HANDOFF_BLOCK)/$(HANDOFF_BLOCK).lef: $(HANDOFF_BLOCK_LEF)
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------
# Each level alone, with the partitions by their timing views, and the flat
# hierarchy with the partition's netlist and parasitics below each instance
# and its crossings in each copy. One mode and corner a session. The flat
# session takes the port references of the top's session.
HANDOFF_TIMING    = $(HANDOFF_DIR)/timing

# handoff_session SCOPE MODE CORNER LIBS NETLISTS TOP SPEF BLOCK_SPEF INSTANCES SDC BLOCK_SDC REFERENCES
define handoff_session
$(HANDOFF_TIMING)/$(1)_$(2)_$(3).txt: flow/common/handoff_timing.tcl $(4) $(5) $(7) $(8) $(10) $(11) $(12)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@rm -f $$@
	@echo "== $(1) $(2) $(3) timing"
	@TIMING_LIBS="$(strip $(4))" TIMING_NETLISTS="$(strip $(5))" TIMING_TOP=$(strip $(6)) \
	  TIMING_SPEF=$(strip $(7)) TIMING_BLOCK_SPEF="$(strip $(8))" TIMING_INSTANCES="$(strip $(9))" \
	  TIMING_SDC=$(strip $(10)) TIMING_BLOCK_SDC="$(strip $(11))" \
	  $(if $(strip $(12)),TIMING_REFERENCES=$(strip $(12))) \
	  TIMING_OUT=$$@ TIMING_PATHS=$(HANDOFF_PATHS) \
	  $(PNR_RUN) flow/common/handoff_timing.tcl > $(HANDOFF_LOGS)/timing_$(1)_$(2)_$(3).log 2>&1 \
	  || echo "== $(1) $(2) $(3) timing failed, see $(HANDOFF_LOGS)/timing_$(1)_$(2)_$(3).log"

HANDOFF_SESSIONS += $(1),$(2),$(3)=$(HANDOFF_TIMING)/$(1)_$(2)_$(3).txt
endef

H_TOP  := $(HANDOFF_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP)
H_PART := $(HANDOFF_DIR)/$(HANDOFF_BLOCK)/$(HANDOFF_BLOCK)

$(foreach mode,func shift,$(foreach corner,slow fast,\
  $(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_session,$(level),$(mode),$(corner),\
    $(call handoff_libs,$(level),$(corner)),$(HANDOFF_DIR)/$(level)/$(level).v,$(level),\
    $(call handoff_spef,$(level),$(corner)),,,$(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc,)))\
  $(eval $(call handoff_session,flat,$(mode),$(corner),\
    $(sort $(call handoff_cells,$(HANDOFF_TOP),$(corner)) $(call handoff_cells,$(HANDOFF_BLOCK),$(corner))),\
    $(H_TOP).v $(H_PART).v,$(HANDOFF_TOP),$(call handoff_spef,$(HANDOFF_TOP),$(corner)),\
    $(call handoff_spef,$(HANDOFF_BLOCK),$(corner)),$(HANDOFF_INSTANCES),\
    $(H_TOP)_$(mode).sdc,$(H_PART)_crossings.sdc,$(HANDOFF_TIMING)/$(HANDOFF_TOP)_$(mode)_$(corner).txt))))

$(HANDOFF_DIR)/timing_summary.txt: scripts/handoff/timing_summary.py $(foreach session,$(HANDOFF_SESSIONS),$(lastword $(subst =, ,$(session))))
	python3 scripts/handoff/timing_summary.py $(addprefix --session ,$(HANDOFF_SESSIONS)) -o $@

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
HANDOFF_HOLD_LEFS = $(CELL_LEF) $(foreach level,$(HANDOFF_LEVELS),$(call handoff_lefs,$(level)))
HANDOFF_HOLD_LIBS = $(sort $(foreach level,$(HANDOFF_LEVELS),$(call handoff_libs,$(level),slow)))

$(HANDOFF_DIR)/hold_buffers.txt: scripts/handoff/hold_report.py scripts/checks/layout.py scripts/checks/liberty.py \
    $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level).def) $(HANDOFF_HOLD_LEFS) $(HANDOFF_HOLD_LIBS)
	python3 scripts/handoff/hold_report.py \
	  $(foreach level,$(HANDOFF_LEVELS),--design $(level)=$(HANDOFF_DIR)/$(level)/$(level).def) \
	  $(addprefix --lef ,$(HANDOFF_HOLD_LEFS)) $(addprefix --lib ,$(HANDOFF_HOLD_LIBS)) \
	  --link 'rx_symbols*' --crossing aclk,core_clk --max $(HOLD_AREA_MAX) -o $@

# ----------------------------------------------------------------------------
# Offset schedule
# ----------------------------------------------------------------------------
# The scheduled clock offsets in routed timing, both levels flat at the slow
# corner, by the own check of the offset schedule on the hand-off's views
$(HANDOFF_DIR)/offset_schedule.txt: $(H_TOP).v $(H_PART).v $(H_TOP)_max.spef $(H_TOP)_min.spef \
    $(H_PART)_max.spef $(H_PART)_min.spef scripts/checks/flat.py
	@mkdir -p $(HANDOFF_LOGS)
	@echo "== offset schedule"
	@$(MAKE) --no-print-directory check-clock_offsets REL=$(REL) CHECKS=$(HANDOFF_DIR)/checks \
	  CHECK_TOP_NETLIST=$(H_TOP).v CHECK_STREAM_NETLIST=$(H_PART).v \
	  CHECK_TOP_SPEF_SLOW=$(H_TOP)_max.spef CHECK_TOP_SPEF_FAST=$(H_TOP)_min.spef \
	  CHECK_STREAM_SPEF_SLOW=$(H_PART)_max.spef CHECK_STREAM_SPEF_FAST=$(H_PART)_min.spef > $@ 2>&1 \
	  || { cat $@; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
.PHONY: handoff

# The spare groups of a release that has them, by position and kind, for a
# chip team's ECO
HANDOFF_SPARES := $(if $(SPARE_MIX),$(HANDOFF_DIR)/spare_groups.txt)

$(HANDOFF_DIR)/spare_groups.txt: scripts/handoff/spare_groups.py \
    $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level).def)
	python3 scripts/handoff/spare_groups.py \
	  $(foreach level,$(HANDOFF_LEVELS),--design $(level)=$(HANDOFF_DIR)/$(level)/$(level).def) -o $@

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/timing_summary.txt $(HANDOFF_DIR)/hold_buffers.txt $(HANDOFF_SPARES) \
    $(HANDOFF_DIR)/offset_schedule.txt
	@cat $(HANDOFF_DIR)/timing_summary.txt
	@echo
	@cat $(HANDOFF_DIR)/hold_buffers.txt
	@echo
	@cat $(HANDOFF_DIR)/offset_schedule.txt
	@$(if $(HANDOFF_SPARES),echo; cat $(HANDOFF_SPARES))
ifneq ($(origin REL),command line)
	@for release in $(filter-out $(REL),$(RELEASES)); do \
	  echo; echo "== release $$release"; \
	  $(MAKE) --no-print-directory handoff REL=$$release || exit 1; \
	done
endif

# A missing routed result stops the hand-off
$(HANDOFF_FROM)/%::
	@echo "== $@ is missing: run make flow first"
	@exit 1
