# ============================================================================
# Makefile : Bansko-FLK implementation flow
# ============================================================================

LEVEL   ?= flk_stream
THREADS ?= 4

# ECO=NAME builds the level's ECO in build/LEVEL_NAME, on the routed layout
# of the ECO that it follows (release 1.0's in build/LEVEL for the first)
# and the patched copy of the sources in build/NAME
ECO     ?=

# OUTLINE=compact lays out the RTL of the last ECO anew on release 2.0's
# compact outline, in build/LEVEL_compact (scripts/outline.py)
# GRADE=150 lays out the 150 MHz speed grade's RTL (release 3.0) on the
# compact outline, in build/LEVEL_150
# REL=31 lays out release 3.1: the 150 MHz grade's sources, constraints,
# outline and settings, with the spare cells and clock settings of
# flow/LEVEL/rel31.mk, in build/LEVEL_31
REL     ?=
RELEASES     := 31
REL_GRADE_31 := 150
GRADE   ?= $(REL_GRADE_$(REL))
OUTLINE ?= $(if $(GRADE),compact)
SUFFIX  := $(if $(ECO),_$(ECO))$(if $(REL),_$(REL),$(if $(GRADE),_$(GRADE),$(if $(OUTLINE),_$(OUTLINE))))
SDC_GRADE := $(if $(GRADE),_$(GRADE))
FROZEN  := build/$(LEVEL)
B       := $(FROZEN)$(SUFFIX)

include tools/tools.mk
include flow/$(LEVEL)/config.mk
-include $(if $(OUTLINE),flow/$(LEVEL)/$(OUTLINE).mk)
-include $(if $(GRADE),flow/$(LEVEL)/grade$(GRADE).mk)
-include $(if $(REL),flow/$(LEVEL)/rel$(REL).mk)
include scripts/checks/checks.mk
include eco/eco.mk
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STD_LEF      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
PLACE_SITE   := CoreSite

# The cells' Liberty is the platform's copy, which sign-off times with. The
# kit's later revision has other delay tables, which put hold at the link
# inputs 31 ps apart from sign-off's.
STD_LIB_DIR         := $(PLATFORM_DIR)/lib
SRAM_DIR            := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STD_LIB_SLOW := $(STD_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
STD_LIB_FAST := $(STD_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib
STD_LIB_TYP  := $(STD_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib

SRAM_LEFS           := $(foreach m,$(MACRO_CELLS),$(SRAM_DIR)/lef/$(m).lef)
SRAM_LIBS_SLOW      := $(foreach m,$(MACRO_CELLS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SRAM_LIBS_FAST      := $(foreach m,$(MACRO_CELLS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
SRAM_LIBS_TYP       := $(foreach m,$(MACRO_CELLS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
BLOCK_LEFS          := $(foreach m,$(BLOCKS),build/$(m)$(SUFFIX)/$(m).lef)
BLOCK_LIBS_SLOW     := $(foreach m,$(BLOCKS),build/$(m)$(SUFFIX)/$(m)_slow.lib)
BLOCK_LIBS_FAST     := $(foreach m,$(BLOCKS),build/$(m)$(SUFFIX)/$(m)_fast.lib)
BLOCK_INSERTIONS    := $(foreach m,$(BLOCKS),build/$(m)$(SUFFIX)/$(m).insertion)

MACRO_LEFS   := $(SRAM_LEFS) $(BLOCK_LEFS)
LIBS         := $(STD_LIB_SLOW) $(SRAM_LIBS_SLOW) $(BLOCK_LIBS_SLOW)

FLK_ENV += OUTLINE GRADE REL PLATFORM_DIR TECH_LEF STD_LEF PLACE_SITE STD_LIB_SLOW STD_LIB_FAST STD_LIB_TYP \
           BLOCK_INSERTIONS MACRO_LEFS LIBS FLOW_SDC

# ----------------------------------------------------------------------------
# Stage runs
# ----------------------------------------------------------------------------
# A stage is redone when the signature of its inputs and settings changes.
# flk_stream_SDC, flk_top_RTL and the like stand in for a level's flow SDC
# or RTL files in a trial.
STAMP           := python3 scripts/stamp.py
PYTHON_EXE      ?= python3
FLOW_SDC := $(or $($(TOP)_SDC),constraints/$(TOP)$(SDC_GRADE)_flow.sdc)
SOURCE_COPY     := $(if $(ECO),build/$(ECO),$(if $(GRADE),build/grade_$(GRADE),$(if $(OUTLINE),build/$(ECO_NAME))))
RTL_FILES       := $(or $($(TOP)_RTL),$(shell python3 scripts/rtl_files.py $(if $(SOURCE_COPY),--rtl $(SOURCE_COPY)/rtl) \
                     $(TOP) $(SYNTH_BLACKBOX)))

# The last routed stage: the frozen layout's, or an ECO's. An ECO starts
# from the routed layout of the ECO before it, or from the frozen one.
ECO_SCRIPT      := $(if $(ECO),$(ECO_SCRIPT_$(LEVEL)_$(ECO)))
ECO_BASE        := $(if $(ECO),$(ECO_BASE_$(ECO)))
ECO_START       := $(if $(ECO_BASE),build/$(LEVEL)_$(ECO_BASE)/12_fix,$(FROZEN)/11_eco)
FINAL           := $(B)/$(if $(ECO),12_fix,11_eco)

# pnr_stage STAGE SCRIPT INPUT_DB [SETTINGS]
define pnr_stage
	@echo "== $(LEVEL) $(1)"
	@mkdir -p $(B)/logs $(B)/reports
	@$(4) IN_DB=$(3) IN_SPEF=$(3:.odb=.spef) IN_DRC=$(B)/reports/$(notdir $(3:.odb=_drc.rpt)) \
	  OUT=$(B)/$(1) REPORTS=$(B)/reports NETLIST=$(B)/1_synth.v \
	  $(PNR_RUN) $(2) > $(B)/logs/$(1).log 2>&1 \
	  || { tail -40 $(B)/logs/$(1).log; echo "== $(LEVEL) $(1) failed, see $(B)/logs/$(1).log"; exit 1; }
endef

.DELETE_ON_ERROR:
.PHONY: FORCE trial signoff route-check synth floorplan macros pins scan pdn place cts grt route gds image route-trial abstract abstract-corner \
        flow flow-stream synth-top flow-top flow-stream-eco fix early check bench clean

$(B)/%.sig: FORCE
	@$(STAMP) $@ $(INPUTS_$*) -- "$(SETTINGS_$*)"

# The flow SDC may source other constraint files beside it
SDC_FILES := $(sort $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc))
LOAD      := flow/common/load.tcl flow/common/save.tcl $(SDC_FILES) $(MACRO_LEFS) $(LIBS) $(PNR_SETUP_FILE) \
             $(BLOCK_INSERTIONS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
INPUTS_1_synth   = $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(STD_LIB_SLOW) $(SRAM_LIBS_SLOW)
SETTINGS_1_synth = $(SYNTH) $(TOP) $(SYNTH_BLACKBOX) $(SYNTH_DONT_USE)
$(B)/1_synth.sig: $(INPUTS_1_synth)

$(B)/1_synth.v: $(B)/1_synth.sig
	@echo "== $(LEVEL) 1_synth"
	@mkdir -p $(B)/logs $(B)/reports
	@SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_BLACKBOX="$(SYNTH_BLACKBOX)" \
	  SYNTH_SDC=$(FLOW_SDC) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" MACRO_LIBS_SLOW="$(SRAM_LIBS_SLOW)" \
	  SYNTH_NETLIST=$@ SYNTH_REPORT=$(B)/reports/1_synth_cells.txt THREADS=$(THREADS) \
	  $(SYNTH_RUN) > $(B)/logs/1_synth.log 2>&1 \
	  || { tail -40 $(B)/logs/1_synth.log; exit 1; }
	@python3 scripts/count_cells.py $@ | tee $(B)/reports/1_synth_count.txt

synth: $(B)/1_synth.v

# ----------------------------------------------------------------------------
# Floorplan, macros and pins
# ----------------------------------------------------------------------------
# The stages up to the routed ECO build the frozen layout, and an ECO only
# reads it
ifeq ($(ECO),)
INPUTS_2_floorplan   = $(B)/1_synth.v flow/common/floorplan.tcl $(LOAD)
SETTINGS_2_floorplan = $(DIE_AREA) $(CORE_AREA)
$(B)/2_floorplan.sig: $(INPUTS_2_floorplan)

$(B)/2_floorplan.odb: $(B)/2_floorplan.sig
	$(call pnr_stage,2_floorplan,flow/common/floorplan.tcl,)

MACROS_TCL       ?= flow/$(LEVEL)/macros.tcl
INPUTS_3_macros   = $(B)/2_floorplan.odb $(MACROS_TCL) $(LOAD)
SETTINGS_3_macros = $(MACRO_SETTINGS)
$(B)/3_macros.sig: $(INPUTS_3_macros)

$(B)/3_macros.odb: $(B)/3_macros.sig
	$(call pnr_stage,3_macros,$(MACROS_TCL),$(B)/2_floorplan.odb)

INPUTS_4_pins   = $(B)/3_macros.odb scripts/pins.py flow/common/pins.tcl $(BLOCK_LEFS) $(LOAD)
SETTINGS_4_pins =
$(B)/4_pins.sig: $(INPUTS_4_pins)

$(B)/4_pins.odb: $(B)/4_pins.sig
	@FLK_OUTLINE=$(OUTLINE) python3 scripts/pins.py --level $(LEVEL) --def $(B)/3_macros.def \
	  $(if $(BLOCK_LEFS),--block-lef $(BLOCK_LEFS)) -o $(B)/4_pins_places.tcl
	$(call pnr_stage,4_pins,flow/common/pins.tcl,$(B)/3_macros.odb)

floorplan: $(B)/2_floorplan.odb
macros: $(B)/3_macros.odb
pins: $(B)/4_pins.odb

# ----------------------------------------------------------------------------
# Scan flops, power grid and placement
# ----------------------------------------------------------------------------
INPUTS_5_scan   = $(B)/4_pins.odb flow/common/scan_swap.tcl $(LOAD)
SETTINGS_5_scan = $(SCAN_EXCLUDE)
$(B)/5_scan.sig: $(INPUTS_5_scan)

$(B)/5_scan.odb: $(B)/5_scan.sig
	$(call pnr_stage,5_scan,flow/common/scan_swap.tcl,$(B)/4_pins.odb)

INPUTS_6_pdn   = $(B)/5_scan.odb flow/$(LEVEL)/pdn.tcl $(LOAD)
SETTINGS_6_pdn = $(PDN_SETTINGS)
$(B)/6_pdn.sig: $(INPUTS_6_pdn)

$(B)/6_pdn.odb: $(B)/6_pdn.sig
	$(call pnr_stage,6_pdn,flow/$(LEVEL)/pdn.tcl,$(B)/5_scan.odb)

# A level with spare cells (SPARE_MIX) reads their script and settings
INPUTS_7_place   = $(B)/6_pdn.odb flow/common/place.tcl flow/common/scan_stitch.tcl \
                   flow/common/report.tcl $(LOAD)$(if $(SPARE_MIX), flow/common/spares.tcl)
SETTINGS_7_place = $(PLACE_DENSITY) $(PLACE_KEEP_RESIZE) $(PORT_BUFFERS_KEPT) $(ROUTING_LAYERS) $(SETUP_MARGIN) $(SCAN_CHAINS) $(SCAN_EXCLUDE) $(SCAN_ORDER)$(if $(SPARE_MIX), $(SPARE_SETTINGS))
$(B)/7_place.sig: $(INPUTS_7_place)

$(B)/7_place.odb: $(B)/7_place.sig
	$(call pnr_stage,7_place,flow/common/place.tcl,$(B)/6_pdn.odb)

scan: $(B)/5_scan.odb
pdn: $(B)/6_pdn.odb
place: $(B)/7_place.odb

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
INPUTS_8_cts   = $(B)/7_place.odb flow/common/cts.tcl flow/common/clock_procs.tcl \
                 flow/common/early_clock.tcl flow/common/balance.tcl \
                 flow/common/report.tcl $(LOAD)
SETTINGS_8_cts = $(ROUTING_LAYERS) $(CTS_MAX_SKEW) $(CTS_BUFFERS) $(EARLY_CLOCK_OFFSET) \
                 $(EARLY_CLOCK_BUFFER) $(EARLY_CLOCK_STEP) $(EARLY_CLOCK_TOLERANCE) \
                 $(EARLY_CLOCK_ROOT_DELAY) $(EARLY_CLOCK_ROOT_BUFFER) $(SETUP_MARGIN) $(HOLD_MARGIN) \
                 $(CTS_BALANCE) $(BALANCE_TOLERANCE) $(BALANCE_MAX_BUFFERS) $(BALANCE_BUFFER) \
                 $(SCAN_CLOCK_PORTS) $(SCAN_CLOCK_BUFFER) $(BLOCK_EARLY_PINS) $(BLOCK_EARLY_BIAS)
$(B)/8_cts.sig: $(INPUTS_8_cts)

$(B)/8_cts.odb: $(B)/8_cts.sig
	$(call pnr_stage,8_cts,flow/common/cts.tcl,$(B)/7_place.odb)

cts: $(B)/8_cts.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
INPUTS_9_grt   = $(B)/8_cts.odb flow/common/grt.tcl flow/common/clock_tune.tcl flow/common/hold_ends.tcl \
                 flow/common/clock_procs.tcl flow/common/report.tcl $(LOAD)
SETTINGS_9_grt = $(ROUTING_LAYERS) $(GRT_ADJUSTMENTS) $(SETUP_MARGIN) $(HOLD_MARGIN) \
                 $(EARLY_CLOCK_OFFSET) $(CTS_BALANCE) $(CLOCK_TUNE_TOLERANCE) $(CLOCK_TUNE_ROUNDS) \
                 $(CLOCK_TUNE_BUFFER) $(CLOCK_TUNE_BIAS) $(BLOCK_DIODES) $(REPAIR_MARGIN) $(EARLY_CLOCK_BUFFER) \
                 $(BLOCK_EARLY_PINS) $(GRT_HOLD_ROUNDS) $(GRT_HOLD_BUFFER)
$(B)/9_grt.sig: $(INPUTS_9_grt)

$(B)/9_grt.odb: $(B)/9_grt.sig
	$(call pnr_stage,9_grt,flow/common/grt.tcl,$(B)/8_cts.odb)

INPUTS_10_route   = $(B)/9_grt.odb flow/common/route.tcl flow/common/report.tcl flow/common/unrouted.tcl \
                    flow/common/offsets.tcl flow/common/clock_procs.tcl $(LOAD)
SETTINGS_10_route = $(ROUTING_LAYERS) $(FILL_CELLS) $(EARLY_CLOCK_OFFSET) $(BLOCK_EARLY_PINS)
$(B)/10_route.sig: $(INPUTS_10_route)

$(B)/10_route.odb: $(B)/10_route.sig
	$(call pnr_stage,10_route,flow/common/route.tcl,$(B)/9_grt.odb)

# Routed ECO: the clock offsets retuned, hold repaired at the fast corner,
# each with an incremental route, and the reports at the slow corner
ECO_SCRIPTS     = flow/common/eco.tcl flow/common/eco_hold.tcl flow/common/eco_final.tcl \
                  flow/common/eco_route.tcl flow/common/clock_procs.tcl flow/common/report.tcl \
                  flow/common/offsets.tcl flow/common/unrouted.tcl $(if $(ECO_BALANCE),flow/common/eco_balance.tcl)
INPUTS_11_eco   = $(B)/10_route.odb $(ECO_SCRIPTS) $(LOAD) $(STD_LIB_FAST) $(SRAM_LIBS_FAST) \
                  $(BLOCK_LIBS_FAST)
SETTINGS_11_eco = $(ROUTING_LAYERS) $(GRT_ADJUSTMENTS) $(FILL_CELLS) $(EARLY_CLOCK_OFFSET) \
                  $(EARLY_CLOCK_BUFFER) $(ECO_TOLERANCE) $(ECO_AIM) $(ECO_ROUNDS) $(ECO_MAX_LAGS) \
                  $(ECO_LAG_BUFFER) $(ECO_LAG_SIZES) $(ECO_FEED_BUFFER) $(ECO_FEED_SPAN) $(ECO_FEED_SLEW) $(ECO_REG_DELAY) $(ECO_HOLD_MARGIN) $(ECO_HOLD_BUFFER) \
                  $(ECO_HOLD_ROUNDS) $(BLOCK_EARLY_PINS)$(if $(ECO_BALANCE), $(ECO_BALANCE) $(ECO_BALANCE_OFFSET) \
                  $(ECO_BALANCE_TOLERANCE) $(BALANCE_BUFFER) $(BALANCE_MAX_BUFFERS))
$(B)/11_eco.sig: $(INPUTS_11_eco)

$(B)/11_eco.odb: $(B)/11_eco.sig
	@rm -f $(B)/11_eco*.spef $(B)/reports/11_eco*_drc.rpt
	$(call pnr_stage,11_eco_clock,flow/common/eco.tcl,$(B)/10_route.odb)
	$(call pnr_stage,11_eco_hold,flow/common/eco_hold.tcl,$(B)/11_eco_clock.odb,\
	  FLK_LIBS="$(STD_LIB_FAST) $(SRAM_LIBS_FAST) $(BLOCK_LIBS_FAST)")
	$(call pnr_stage,11_eco,flow/common/eco_final.tcl,$(B)/11_eco_hold.odb)

grt: $(B)/9_grt.odb
route: $(B)/10_route.odb
eco: $(B)/11_eco.odb

# A trial script on a saved stage, for experiments that are judged and not
# kept: make LEVEL=... trial SCRIPT=... FROM=8_cts NAME=...
trial:
	$(call pnr_stage,$(NAME),$(SCRIPT),$(B)/$(FROM).odb)

# Trial global route of the placed level, to judge congestion before the
# clock tree
route-trial: $(B)/7_place.odb
	$(call pnr_stage,7_route_trial,flow/common/route_trial.tcl,$(B)/7_place.odb)

# Picture of the placed level, drawn by OpenROAD from the DEF
$(B)/7_place.png: $(B)/7_place.odb flow/common/image.tcl
	@IN_DEF=$(B)/7_place.def IMAGE=$@ IMAGE_RESOLUTION=3.3 \
	  $(VIEWER_RUN) flow/common/image.tcl > $(B)/logs/7_place_image.log 2>&1

image: $(B)/7_place.png

else
# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# The layout that the ECO starts from is kept up to date by its own make
$(foreach view,odb def v spef,$(ECO_START).$(view)) &: FORCE
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) ECO=$(ECO_BASE) $(if $(ECO_BASE),fix,eco)

# The ECO script edits the routed netlist and routes the nets that it
# touched, with every other cell held. Hold is then checked at the fast
# corner, and the reports are written at the slow corner.
ifneq ($(ECO_SCRIPT),)
ECO_SCRIPTS     = flow/common/eco_hold.tcl flow/common/eco_final.tcl flow/common/eco_route.tcl \
                  flow/common/clock_procs.tcl flow/common/report.tcl flow/common/unrouted.tcl
INPUTS_12_fix   = $(ECO_START).odb $(ECO_SCRIPT) $(ECO_SCRIPTS) $(LOAD) $(STD_LIB_FAST) $(SRAM_LIBS_FAST)
SETTINGS_12_fix = $(ROUTING_LAYERS) $(GRT_ADJUSTMENTS) $(FILL_CELLS) $(ECO_HOLD_MARGIN) $(ECO_HOLD_BUFFER) \
                  $(ECO_HOLD_ROUNDS)
$(B)/12_fix.sig: $(INPUTS_12_fix)

$(B)/12_fix.odb: $(B)/12_fix.sig
	@rm -f $(B)/12_fix*.spef $(B)/reports/12_fix*_drc.rpt
	$(call pnr_stage,12_fix_patch,$(ECO_SCRIPT),$(ECO_START).odb)
	$(call pnr_stage,12_fix_hold,flow/common/eco_hold.tcl,$(B)/12_fix_patch.odb,\
	  HOLD_PREFIX=$(ECO_HOLD_PREFIX_$(ECO)) FLK_LIBS="$(STD_LIB_FAST) $(SRAM_LIBS_FAST) $(BLOCK_LIBS_FAST)")
	$(call pnr_stage,12_fix,flow/common/eco_final.tcl,$(B)/12_fix_hold.odb)

else
# A level that the ECO leaves alone keeps its layout as it is
INPUTS_12_fix = $(foreach view,odb def v spef,$(ECO_START).$(view))
$(B)/12_fix.sig: $(INPUTS_12_fix)

$(B)/12_fix.odb: $(B)/12_fix.sig
	@echo "== $(LEVEL) 12_fix, the layout of $(ECO_START) unchanged"
	@mkdir -p $(B)
	@for view in def v spef odb; do cp $(ECO_START).$$view $(B)/12_fix.$$view; done
endif

fix: $(B)/12_fix.odb
endif

# GDS of the routed level, with the cells', macros' and partitions' layouts
GDS_LEFS := $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS)
GDS_GDS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
            $(foreach m,$(MACRO_CELLS),$(SRAM_DIR)/gds/$(m).gds) \
            $(foreach m,$(BLOCKS),build/$(m)$(SUFFIX)/$(m).gds)
INPUTS_12_gds = $(FINAL).odb scripts/gds_merge.py $(GDS_LEFS) $(GDS_GDS)
$(B)/12_gds.sig: $(INPUTS_12_gds)

$(B)/$(TOP).gds: $(B)/12_gds.sig
	@echo "== $(LEVEL) 12_gds"
	@mkdir -p $(B)/logs
	@$(PYTHON_EXE) scripts/gds_merge.py --def $(FINAL).def --lyt $(PLATFORM_DIR)/sg13g2.lyt \
	  --lef $(GDS_LEFS) --gds $(GDS_GDS) --top $(TOP) -o $@ > $(B)/logs/12_gds.log 2>&1 \
	  || { tail -20 $(B)/logs/12_gds.log; exit 1; }

gds: $(B)/$(TOP).gds

# Picture of the routed level
$(B)/$(notdir $(FINAL)).png: $(FINAL).odb flow/common/image.tcl
	@mkdir -p $(B)/logs
	@IN_DEF=$(FINAL).def IMAGE=$@ IMAGE_RESOLUTION=3.3 \
	  $(VIEWER_RUN) flow/common/image.tcl > $(B)/logs/$(notdir $(FINAL))_image.log 2>&1

image: $(B)/$(notdir $(FINAL)).png

# ----------------------------------------------------------------------------
# Abstract of a partition
# ----------------------------------------------------------------------------
# Each corner's timing view is written in a session of its own, because one
# session with both corners gives every view the slow clock-to-output. The
# constraints are read without their driving cells, which the top provides.
INPUTS_13_abstract = $(FINAL).odb flow/common/abstract.tcl $(LOAD) \
                    $(STD_LIB_FAST) $(SRAM_LIBS_FAST) $(STD_LIB_TYP) $(SRAM_LIBS_TYP)
$(B)/13_abstract.sig: $(INPUTS_13_abstract)

$(B)/$(TOP).lef $(B)/$(TOP)_slow.lib $(B)/$(TOP)_typ.lib $(B)/$(TOP)_fast.lib $(B)/$(TOP).insertion &: $(B)/13_abstract.sig
	@mkdir -p $(B)/13_abstract_sdc
	@for sdc in $(SDC_FILES); do grep -v '^ *set_driving_cell' $$sdc > $(B)/13_abstract_sdc/$$(basename $$sdc); done
	@$(MAKE) --no-print-directory abstract-corner CORNER=slow INSERTION_SDC=$(FLOW_SDC) \
	  FLOW_SDC=$(B)/13_abstract_sdc/$(notdir $(FLOW_SDC))
	@$(MAKE) --no-print-directory abstract-corner CORNER=typ \
	  FLOW_SDC=$(B)/13_abstract_sdc/$(notdir $(FLOW_SDC)) LIBS="$(STD_LIB_TYP) $(SRAM_LIBS_TYP)"
	@$(MAKE) --no-print-directory abstract-corner CORNER=fast \
	  FLOW_SDC=$(B)/13_abstract_sdc/$(notdir $(FLOW_SDC)) LIBS="$(STD_LIB_FAST) $(SRAM_LIBS_FAST)"

abstract-corner:
	$(call pnr_stage,13_abstract_$(CORNER),flow/common/abstract.tcl,$(FINAL).odb)

# An ECO's views come with the netlist of its patched RTL, which sign-off
# proves the layout equal to
abstract: $(B)/$(TOP).lef $(B)/$(TOP).gds $(if $(ECO)$(OUTLINE),$(B)/1_synth.v)

# Partition views for the top, kept up to date by the partition's own make
ifneq ($(BLOCKS),)
$(BLOCK_LEFS) $(BLOCK_LIBS_SLOW) $(BLOCK_INSERTIONS) &: FORCE
	@$(MAKE) --no-print-directory LEVEL=$(BLOCKS) ECO=$(ECO) OUTLINE=$(OUTLINE) GRADE=$(GRADE) REL=$(REL) abstract
endif

# ----------------------------------------------------------------------------
# Both levels, sign-off and checks
# ----------------------------------------------------------------------------
# The top's synthesis needs only the partition's ports, so it runs beside
# the partition's layout under make -j2, and the ECOs of the partition beside
# the top's layout. The ECOs' top GDS come next, and the layouts of release
# 2.0 and of the speed grades beside them.
flow: flow-top flow-stream-eco flow-compact flow-grade flow-release
	@for eco in $(ECOS); do $(MAKE) --no-print-directory LEVEL=flk_top ECO=$$eco gds || exit 1; done

flow-stream:
	@$(MAKE) --no-print-directory LEVEL=flk_stream abstract

synth-top:
	@$(MAKE) --no-print-directory LEVEL=flk_top synth

flow-top: flow-stream synth-top
	@$(MAKE) --no-print-directory LEVEL=flk_top gds

flow-stream-eco: flow-stream eco-copy
	@for eco in $(ECOS); do $(MAKE) --no-print-directory LEVEL=flk_stream ECO=$$eco abstract || exit 1; done

flow-compact: eco-copy
	@$(MAKE) --no-print-directory LEVEL=flk_stream OUTLINE=compact abstract
	@$(MAKE) --no-print-directory LEVEL=flk_top OUTLINE=compact gds

flow-grade: grade-copy
	@for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory LEVEL=flk_stream GRADE=$$grade abstract || exit 1; \
	  $(MAKE) --no-print-directory LEVEL=flk_top GRADE=$$grade gds || exit 1; \
	done

# Release 3.1 and later lay out a grade's sources again, after that grade
flow-release: flow-grade
	@for rel in $(RELEASES); do \
	  $(MAKE) --no-print-directory LEVEL=flk_stream REL=$$rel abstract || exit 1; \
	  $(MAKE) --no-print-directory LEVEL=flk_top REL=$$rel gds || exit 1; \
	done

# SIGNOFF_FLAGS passes --record or --release to every configuration. The
# sign-off runs without this make's own flags and variables, which a make
# inside it would otherwise read.
SIGNOFF_FLAGS ?=
SIGNOFF_RUN = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff run -j $(THREADS) $(SIGNOFF_FLAGS)

# Each early run has a folder of its own, since a run empties its folder
EARLY_LEVELS := flk_stream flk_top flk_stream_compact flk_top_compact \
                $(foreach grade,$(GRADES),flk_stream_$(grade) flk_top_$(grade)) \
                $(foreach rel,$(RELEASES),flk_stream_$(rel) flk_top_$(rel))
early:
	@status=0; \
	for level in $(EARLY_LEVELS); do \
	  echo "$(SIGNOFF_RUN) signoff/$$level.toml --early build/$$level/7_place.def"; \
	  $(SIGNOFF_RUN) signoff/$$level.toml --early build/$$level/7_place.def --out build/signoff/early/$$level \
	    || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off of every release
# ----------------------------------------------------------------------------
# Release 1.0's configurations sign off the frozen layout, and each ECO's
# those of its release. The runs go two at a time: the partitions, then the
# tops, each after its partition, whose run it reads (two tops together took
# 25 GB at most). Each release's own checks follow its top. Every part runs
# whatever the others gave, and the target fails if any of them failed or
# left no status.
# The parts run in three lanes, each in its own order, so that three run at
# a time. The first takes the speed grades' chain, whose gate-level runs of
# whole 2560 x 1600 frames make it the longest, and then release 2.0's; the
# second takes releases 1.0 to 1.2, and the third the later releases of the
# grade, which run the same frames. make -j2 over one list had started the
# grade's top only after every other part (run R8).
SIGNOFF_LOGS     := build/signoff/logs
SIGNOFF_RELEASES := $(addprefix _,$(ECOS) compact $(GRADES) $(RELEASES))
SIGNOFF_LANE_1   := $(foreach grade,$(GRADES),flk_stream_$(grade) flk_top_$(grade) checks_$(grade)) \
                    flk_stream_compact flk_top_compact checks_compact
SIGNOFF_LANE_2   := flk_stream $(addprefix flk_stream_,$(ECOS)) flk_top $(addprefix flk_top_,$(ECOS)) \
                    checks $(addprefix checks_,$(ECOS))
SIGNOFF_LANE_3   := $(foreach rel,$(RELEASES),flk_stream_$(rel) flk_top_$(rel) checks_$(rel))
SIGNOFF_PARTS    := $(SIGNOFF_LANE_1) $(SIGNOFF_LANE_2) $(SIGNOFF_LANE_3)

signoff:
	@$(MAKE) --no-print-directory -j2 flow
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory $(addprefix signoff-run-,$(SIGNOFF_LANE_1)) & \
	  $(MAKE) --no-print-directory $(addprefix signoff-run-,$(SIGNOFF_LANE_3)) & \
	  $(MAKE) --no-print-directory $(addprefix signoff-run-,$(SIGNOFF_LANE_2)); \
	  wait
	@failed=0; \
	for part in $(SIGNOFF_PARTS); do \
	  status=$$(cat $(SIGNOFF_LOGS)/$$part.status 2>/dev/null || echo none); \
	  echo "$$part: exit $$status"; \
	  [ "$$status" = 0 ] || failed=1; \
	done; \
	exit $$failed

signoff-run-flk_top: signoff-run-flk_stream
signoff-run-checks: signoff-run-flk_top
$(foreach release,$(SIGNOFF_RELEASES),$(eval signoff-run-flk_top$(release): signoff-run-flk_stream$(release)))
$(foreach release,$(SIGNOFF_RELEASES),$(eval signoff-run-checks$(release): signoff-run-flk_top$(release)))

$(addprefix signoff-run-,$(filter flk_%,$(SIGNOFF_PARTS))): signoff-run-%:
	@$(SIGNOFF_RUN) signoff/$*.toml > $(SIGNOFF_LOGS)/$*.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$*.status
	@cat $(SIGNOFF_LOGS)/$*.log

signoff-run-checks:
	@$(MAKE) --no-print-directory signoff-checks > $(SIGNOFF_LOGS)/checks.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/checks.status
	@echo "== own checks of release 1.0"; cat $(SIGNOFF_LOGS)/checks.log

signoff-run-checks_compact:
	@$(MAKE) --no-print-directory signoff-checks OUTLINE=compact > $(SIGNOFF_LOGS)/checks_compact.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/checks_compact.status
	@echo "== own checks of release 2.0"; cat $(SIGNOFF_LOGS)/checks_compact.log

$(addprefix signoff-run-checks_,$(GRADES)): signoff-run-checks_%:
	@$(MAKE) --no-print-directory signoff-checks GRADE=$* > $(SIGNOFF_LOGS)/checks_$*.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/checks_$*.status
	@echo "== own checks of grade $*"; cat $(SIGNOFF_LOGS)/checks_$*.log

$(addprefix signoff-run-checks_,$(RELEASES)): signoff-run-checks_%:
	@$(MAKE) --no-print-directory signoff-checks REL=$* > $(SIGNOFF_LOGS)/checks_$*.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/checks_$*.status
	@echo "== own checks of release $*"; cat $(SIGNOFF_LOGS)/checks_$*.log

$(addprefix signoff-run-checks_,$(ECOS)): signoff-run-checks_%:
	@$(MAKE) --no-print-directory signoff-checks ECO=$* > $(SIGNOFF_LOGS)/checks_$*.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/checks_$*.status
	@echo "== own checks of $*"; cat $(SIGNOFF_LOGS)/checks_$*.log

# Router violations, unrouted nets and routed slack of both levels and of
# each ECO, against the pending list of its release
route-check:
	python3 scripts/check_route.py flk_stream --reports build/flk_stream/reports --pending tb/pending
	python3 scripts/check_route.py flk_top --reports build/flk_top/reports --pending tb/pending
	@for eco in $(ECOS); do \
	  echo "python3 scripts/check_route.py flk_stream_$$eco --stage 12_fix ..."; \
	  python3 scripts/check_route.py flk_stream_$$eco --stage 12_fix \
	    --reports build/flk_stream_$$eco/reports --pending build/$$eco/tb/pending || exit 1; \
	done
	python3 scripts/check_route.py flk_stream_compact --reports build/flk_stream_compact/reports \
	  --pending build/$(ECO_NAME)/tb/pending
	python3 scripts/check_route.py flk_top_compact --reports build/flk_top_compact/reports \
	  --pending build/$(ECO_NAME)/tb/pending
	@for grade in $(GRADES); do for level in flk_stream flk_top; do \
	  echo "python3 scripts/check_route.py $${level}_$$grade ..."; \
	  python3 scripts/check_route.py $${level}_$$grade --reports build/$${level}_$$grade/reports \
	    --pending build/grade_$$grade/tb/pending || exit 1; \
	done; done
	@$(foreach rel,$(RELEASES),for level in flk_stream flk_top; do \
	  echo "python3 scripts/check_route.py $${level}_$(rel) ..."; \
	  python3 scripts/check_route.py $${level}_$(rel) --reports build/$${level}_$(rel)/reports \
	    --pending build/grade_$(REL_GRADE_$(rel))/tb/pending || exit 1; \
	done;)

check:
	FLK_OUTLINE=$(OUTLINE) FLK_GRADE=$(GRADE) python3 scripts/check_floorplan.py flk_stream
	FLK_OUTLINE=$(OUTLINE) FLK_GRADE=$(GRADE) python3 scripts/check_floorplan.py flk_top

# The benches of both levels, or of BENCH_LEVELS, with the sign-off's
# checks in BENCH_CHECKS. An ECO's configurations name their level with the
# ECO's suffix (flk_stream_eco2).
BENCH_LEVELS ?= flk_stream flk_top $(addprefix flk_stream_,$(ECOS) compact $(GRADES) $(RELEASES)) \
                $(addprefix flk_top_,$(ECOS) compact $(GRADES) $(RELEASES))
BENCH_CHECKS ?= lock,design,bench
bench: eco-copy grade-copy
	@status=0; \
	for level in $(BENCH_LEVELS); do \
	  $(SIGNOFF_RUN) signoff/$$level.toml --only $(BENCH_CHECKS) --out build/signoff/bench/$$level || status=1; \
	done; \
	exit $$status

clean:
	rm -rf build/flk_stream build/flk_top $(foreach eco,$(ECOS),build/flk_stream_$(eco) build/flk_top_$(eco) build/$(eco)) \
	  build/flk_stream_compact build/flk_top_compact \
	  $(foreach grade,$(GRADES),build/flk_stream_$(grade) build/flk_top_$(grade) build/grade_$(grade)) \
	  $(foreach rel,$(RELEASES),build/flk_stream_$(rel) build/flk_top_$(rel))

# Equivalence of the last netlist to the RTL
include tools/equiv.mk

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------
# The settings that the layout, synthesis and check scripts read reach them
# only under the project's prefix, as FLK_<name>. No plain name is exported,
# so that none of them reaches a compiler, a linker or another tool's make
# inside the sign-off.
$(foreach v,$(FLK_ENV),$(if $(filter undefined,$(origin $(v))),,$(eval export FLK_$(v) = $$($(v)))))
