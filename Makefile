# ============================================================================
# Makefile : Bansko-FLK implementation flow
# ============================================================================

LEVEL   ?= flk_stream
THREADS ?= 4
B       := build/$(LEVEL)

include tools/tools.mk
include flow/$(LEVEL)/config.mk
include scripts/checks/checks.mk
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
# The top is laid out with the partition's views from before its
# functional ECO (base/), and its GDS takes the partition's final layout
BLOCK_LEFS          := $(foreach m,$(BLOCKS),build/$(m)/base/$(m).lef)
BLOCK_LIBS_SLOW     := $(foreach m,$(BLOCKS),build/$(m)/base/$(m)_slow.lib)
BLOCK_LIBS_FAST     := $(foreach m,$(BLOCKS),build/$(m)/base/$(m)_fast.lib)
BLOCK_INSERTIONS := $(foreach m,$(BLOCKS),build/$(m)/base/$(m).insertion)

MACRO_LEFS   := $(SRAM_LEFS) $(BLOCK_LEFS)
LIBS         := $(STD_LIB_SLOW) $(SRAM_LIBS_SLOW) $(BLOCK_LIBS_SLOW)

FLK_ENV += PLATFORM_DIR TECH_LEF STD_LEF PLACE_SITE STD_LIB_SLOW STD_LIB_FAST STD_LIB_TYP \
           BLOCK_INSERTIONS MACRO_LEFS LIBS FLOW_SDC

# ----------------------------------------------------------------------------
# Stage runs
# ----------------------------------------------------------------------------
# A stage is redone when the signature of its inputs and settings changes.
# flk_stream_SDC, flk_top_RTL and the like stand in for a level's flow SDC
# or RTL files in a trial.
STAMP           := python3 scripts/stamp.py
PYTHON_EXE      ?= python3
FLOW_SDC := $(or $($(TOP)_SDC),constraints/$(TOP)_flow.sdc)
# The layout stages are built from the RTL of release 1.0, whose copies of
# the changed files stand in rtl/release_1_0. The fixed RTL is synthesized
# beside them for sign-off and equivalence, and reaches the routed partition
# by the functional ECO of stage 12_fix.
BASE_RTL        := rtl/release_1_0
RTL_FILES       := $(or $($(TOP)_RTL),$(shell python3 scripts/rtl_files.py --base $(BASE_RTL) $(TOP) $(SYNTH_BLACKBOX)))
FIX_RTL_FILES   := $(shell python3 scripts/rtl_files.py $(TOP) $(SYNTH_BLACKBOX))
FINAL_STAGE     := $(if $(FIX_SCRIPT),12_fix,11_eco)

# pnr_stage STAGE SCRIPT INPUT_DB [SETTINGS]
define pnr_stage
	@echo "== $(LEVEL) $(1)"
	@mkdir -p $(dir $(B)/logs/$(1)) $(B)/reports
	@$(4) IN_DB=$(3) IN_SPEF=$(3:.odb=.spef) IN_DRC=$(B)/reports/$(notdir $(3:.odb=_drc.rpt)) \
	  OUT=$(B)/$(1) REPORTS=$(B)/reports NETLIST=$(B)/1_synth.v \
	  $(PNR_RUN) $(2) > $(B)/logs/$(1).log 2>&1 \
	  || { tail -40 $(B)/logs/$(1).log; echo "== $(LEVEL) $(1) failed, see $(B)/logs/$(1).log"; exit 1; }
endef

.DELETE_ON_ERROR:
.PHONY: FORCE trial signoff route-check synth floorplan macros pins scan pdn place cts grt route gds image route-trial abstract abstract-corner \
        flow flow-stream synth-top early check bench clean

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

# synthesis STAGE RTL_FILES
define synthesis
	@echo "== $(LEVEL) $(1)"
	@mkdir -p $(B)/logs $(B)/reports
	@SYNTH_TOP=$(TOP) SYNTH_FILES="$(2)" SYNTH_BLACKBOX="$(SYNTH_BLACKBOX)" \
	  SYNTH_SDC=$(FLOW_SDC) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" MACRO_LIBS_SLOW="$(SRAM_LIBS_SLOW)" \
	  SYNTH_NETLIST=$(B)/$(1).v SYNTH_REPORT=$(B)/reports/$(1)_cells.txt THREADS=$(THREADS) \
	  $(SYNTH_RUN) > $(B)/logs/$(1).log 2>&1 \
	  || { tail -40 $(B)/logs/$(1).log; exit 1; }
	@python3 scripts/count_cells.py $(B)/$(1).v | tee $(B)/reports/$(1)_count.txt
endef

$(B)/1_synth.v: $(B)/1_synth.sig
	$(call synthesis,1_synth,$(RTL_FILES))

# The fixed RTL's netlist, which the ECO'd layout is proved equal to
INPUTS_1_synth_fix   = $(FIX_RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(STD_LIB_SLOW) $(SRAM_LIBS_SLOW)
SETTINGS_1_synth_fix = $(SETTINGS_1_synth)
$(B)/1_synth_fix.sig: $(INPUTS_1_synth_fix)

$(B)/1_synth_fix.v: $(B)/1_synth_fix.sig
	$(call synthesis,1_synth_fix,$(FIX_RTL_FILES))

synth: $(B)/1_synth.v

# ----------------------------------------------------------------------------
# Floorplan, macros and pins
# ----------------------------------------------------------------------------
INPUTS_2_floorplan   = $(B)/1_synth.v flow/common/floorplan.tcl $(LOAD)
SETTINGS_2_floorplan = $(DIE_AREA) $(CORE_AREA)
$(B)/2_floorplan.sig: $(INPUTS_2_floorplan)

$(B)/2_floorplan.odb: $(B)/2_floorplan.sig
	$(call pnr_stage,2_floorplan,flow/common/floorplan.tcl,)

INPUTS_3_macros   = $(B)/2_floorplan.odb flow/$(LEVEL)/macros.tcl $(LOAD)
SETTINGS_3_macros = $(MACRO_SETTINGS)
$(B)/3_macros.sig: $(INPUTS_3_macros)

$(B)/3_macros.odb: $(B)/3_macros.sig
	$(call pnr_stage,3_macros,flow/$(LEVEL)/macros.tcl,$(B)/2_floorplan.odb)

INPUTS_4_pins   = $(B)/3_macros.odb scripts/pins.py flow/common/pins.tcl $(BLOCK_LEFS) $(LOAD)
SETTINGS_4_pins =
$(B)/4_pins.sig: $(INPUTS_4_pins)

$(B)/4_pins.odb: $(B)/4_pins.sig
	@python3 scripts/pins.py --level $(LEVEL) --def $(B)/3_macros.def \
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

INPUTS_7_place   = $(B)/6_pdn.odb flow/common/place.tcl flow/common/scan_stitch.tcl \
                   flow/common/report.tcl $(LOAD)
SETTINGS_7_place = $(PLACE_DENSITY) $(PLACE_KEEP_RESIZE) $(ROUTING_LAYERS) $(SETUP_MARGIN) $(SCAN_CHAINS) $(SCAN_EXCLUDE)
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
                  flow/common/offsets.tcl flow/common/unrouted.tcl
INPUTS_11_eco   = $(B)/10_route.odb $(ECO_SCRIPTS) $(LOAD) $(STD_LIB_FAST) $(SRAM_LIBS_FAST) \
                  $(BLOCK_LIBS_FAST)
SETTINGS_11_eco = $(ROUTING_LAYERS) $(GRT_ADJUSTMENTS) $(FILL_CELLS) $(EARLY_CLOCK_OFFSET) \
                  $(EARLY_CLOCK_BUFFER) $(ECO_TOLERANCE) $(ECO_AIM) $(ECO_ROUNDS) $(ECO_MAX_LAGS) \
                  $(ECO_LAG_BUFFER) $(ECO_LAG_SIZES) $(ECO_FEED_BUFFER) $(ECO_FEED_SPAN) $(ECO_FEED_SLEW) $(ECO_REG_DELAY) $(ECO_HOLD_MARGIN) $(ECO_HOLD_BUFFER) \
                  $(ECO_HOLD_ROUNDS) $(BLOCK_EARLY_PINS)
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

# Functional ECO on the routed level: the netlist change placed beside its
# fan-in and routed with every other cell held, hold checked at the fast
# corner, and the reports at the slow corner
ifneq ($(FIX_SCRIPT),)
INPUTS_12_fix   = $(B)/11_eco.odb $(FIX_SCRIPT) $(ECO_SCRIPTS) $(LOAD) $(STD_LIB_FAST) $(SRAM_LIBS_FAST)
SETTINGS_12_fix = $(ROUTING_LAYERS) $(GRT_ADJUSTMENTS) $(FILL_CELLS) $(ECO_HOLD_MARGIN) $(ECO_HOLD_BUFFER) \
                  $(ECO_HOLD_ROUNDS)
$(B)/12_fix.sig: $(INPUTS_12_fix)

$(B)/12_fix.odb: $(B)/12_fix.sig
	@rm -f $(B)/12_fix*.spef $(B)/reports/12_fix*_drc.rpt
	$(call pnr_stage,12_fix_patch,$(FIX_SCRIPT),$(B)/11_eco.odb)
	$(call pnr_stage,12_fix_hold,flow/common/eco_hold.tcl,$(B)/12_fix_patch.odb,\
	  HOLD_PREFIX=hold_fix FLK_LIBS="$(STD_LIB_FAST) $(SRAM_LIBS_FAST) $(BLOCK_LIBS_FAST)")
	$(call pnr_stage,12_fix,flow/common/eco_final.tcl,$(B)/12_fix_hold.odb)

fix: $(B)/12_fix.odb $(B)/1_synth_fix.v
endif

# GDS of the routed level, with the cells', macros' and partitions' layouts
GDS_LEFS := $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS)
GDS_GDS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
            $(foreach m,$(MACRO_CELLS),$(SRAM_DIR)/gds/$(m).gds) \
            $(foreach m,$(BLOCKS),build/$(m)/$(m).gds)
INPUTS_12_gds = $(B)/$(FINAL_STAGE).odb scripts/gds_merge.py $(GDS_LEFS) $(GDS_GDS)
$(B)/12_gds.sig: $(INPUTS_12_gds)

$(B)/$(TOP).gds: $(B)/12_gds.sig
	@echo "== $(LEVEL) 12_gds"
	@$(PYTHON_EXE) scripts/gds_merge.py --def $(B)/$(FINAL_STAGE).def --lyt $(PLATFORM_DIR)/sg13g2.lyt \
	  --lef $(GDS_LEFS) --gds $(GDS_GDS) --top $(TOP) -o $@ > $(B)/logs/12_gds.log 2>&1 \
	  || { tail -20 $(B)/logs/12_gds.log; exit 1; }

gds: $(B)/$(TOP).gds

# Picture of the placed level, drawn by OpenROAD from the DEF
$(B)/7_place.png: $(B)/7_place.odb flow/common/image.tcl
	@IN_DEF=$(B)/7_place.def IMAGE=$@ IMAGE_RESOLUTION=3.3 \
	  $(VIEWER_RUN) flow/common/image.tcl > $(B)/logs/7_place_image.log 2>&1

# Picture of the routed level
$(B)/$(FINAL_STAGE).png: $(B)/$(FINAL_STAGE).odb flow/common/image.tcl
	@IN_DEF=$(B)/$(FINAL_STAGE).def IMAGE=$@ IMAGE_RESOLUTION=3.3 \
	  $(VIEWER_RUN) flow/common/image.tcl > $(B)/logs/$(FINAL_STAGE)_image.log 2>&1

image: $(B)/7_place.png $(B)/$(FINAL_STAGE).png

# A trial script on a saved stage, for experiments that are judged and not
# kept: make LEVEL=... trial SCRIPT=... FROM=8_cts NAME=...
trial:
	$(call pnr_stage,$(NAME),$(SCRIPT),$(B)/$(FROM).odb)

# Trial global route of the placed level, to judge congestion before the
# clock tree
route-trial: $(B)/7_place.odb
	$(call pnr_stage,7_route_trial,flow/common/route_trial.tcl,$(B)/7_place.odb)

# ----------------------------------------------------------------------------
# Abstract of a partition
# ----------------------------------------------------------------------------
# Each corner's timing view is written in a session of its own, because one
# session with both corners gives every view the slow clock-to-output. The
# constraints are read without their driving cells, which the top provides.
# The views of the routed layout before the functional ECO (base/) lay out
# the top, and those of the final layout sign it off and are handed off.
ABSTRACT_INPUTS = flow/common/abstract.tcl $(LOAD) $(STD_LIB_FAST) $(SRAM_LIBS_FAST) $(STD_LIB_TYP) $(SRAM_LIBS_TYP)

# abstract_views SIGNATURE FROM_STAGE FOLDER
define abstract_views
INPUTS_$(1) = $(B)/$(2).odb $(ABSTRACT_INPUTS)
$(B)/$(1).sig: $$(INPUTS_$(1))

$(3)/$(TOP).lef $(3)/$(TOP)_slow.lib $(3)/$(TOP)_typ.lib $(3)/$(TOP)_fast.lib $(3)/$(TOP).insertion &: $(B)/$(1).sig
	@mkdir -p $(B)/13_abstract_sdc $(3)
	@for sdc in $(SDC_FILES); do grep -v '^ *set_driving_cell' $$$$sdc > $(B)/13_abstract_sdc/$$$$(basename $$$$sdc); done
	@$(MAKE) --no-print-directory abstract-corner CORNER=slow ABSTRACT_FROM=$(2) ABSTRACT_OUT=$(3) \
	  INSERTION_SDC=$(FLOW_SDC) FLOW_SDC=$(B)/13_abstract_sdc/$(notdir $(FLOW_SDC))
	@$(MAKE) --no-print-directory abstract-corner CORNER=typ ABSTRACT_FROM=$(2) ABSTRACT_OUT=$(3) \
	  FLOW_SDC=$(B)/13_abstract_sdc/$(notdir $(FLOW_SDC)) LIBS="$(STD_LIB_TYP) $(SRAM_LIBS_TYP)"
	@$(MAKE) --no-print-directory abstract-corner CORNER=fast ABSTRACT_FROM=$(2) ABSTRACT_OUT=$(3) \
	  FLOW_SDC=$(B)/13_abstract_sdc/$(notdir $(FLOW_SDC)) LIBS="$(STD_LIB_FAST) $(SRAM_LIBS_FAST)"
endef

$(eval $(call abstract_views,13_abstract,11_eco,$(B)/base))
ifneq ($(FIX_SCRIPT),)
$(eval $(call abstract_views,14_abstract,$(FINAL_STAGE),$(B)))
endif

abstract-corner:
	$(call pnr_stage,$(patsubst $(B)/%,%,$(ABSTRACT_OUT)/$(ABSTRACT_FROM)_abstract_$(CORNER)),flow/common/abstract.tcl,$(B)/$(ABSTRACT_FROM).odb)

abstract: $(B)/base/$(TOP).lef $(if $(FIX_SCRIPT),$(B)/$(TOP).lef $(B)/1_synth_fix.v) $(B)/$(TOP).gds

# Partition views for the top, kept up to date by the partition's own make
ifneq ($(BLOCKS),)
$(BLOCK_LEFS) $(BLOCK_LIBS_SLOW) $(BLOCK_INSERTIONS) &: FORCE
	@$(MAKE) --no-print-directory LEVEL=$(BLOCKS) abstract
endif

# ----------------------------------------------------------------------------
# Both levels, sign-off and checks
# ----------------------------------------------------------------------------
# The top's synthesis needs only the partition's ports, so it runs beside
# the partition's layout under make -j2
flow: flow-stream synth-top
	@$(MAKE) --no-print-directory LEVEL=flk_top gds

flow-stream:
	@$(MAKE) --no-print-directory LEVEL=flk_stream abstract

synth-top:
	@$(MAKE) --no-print-directory LEVEL=flk_top synth

# SIGNOFF_FLAGS passes --record or --release to both levels. The sign-off
# runs without this make's own flags and variables, which a make inside it
# would otherwise read.
SIGNOFF_FLAGS ?=
SIGNOFF_RUN = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff run -j $(THREADS) $(SIGNOFF_FLAGS)

early:
	$(SIGNOFF_RUN) signoff/flk_stream.toml --early build/flk_stream/7_place.def
	$(SIGNOFF_RUN) signoff/flk_top.toml --early build/flk_top/7_place.def

# Both levels to GDS, the sign-off of the partition and then of the top,
# and the project's own checks on their results. Every part runs whatever
# the others gave, and the target fails if any of them failed.
signoff: flow
	@status=0; \
	$(SIGNOFF_RUN) signoff/flk_stream.toml || status=1; \
	$(SIGNOFF_RUN) signoff/flk_top.toml || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	exit $$status

# Router violations, unrouted nets and routed slack of both levels, against
# the pending list
route-check:
	python3 scripts/check_route.py flk_stream --stage 12_fix --reports build/flk_stream/reports --pending tb/pending
	python3 scripts/check_route.py flk_top --reports build/flk_top/reports --pending tb/pending

check:
	python3 scripts/check_floorplan.py flk_stream
	python3 scripts/check_floorplan.py flk_top

# The benches of both levels, or of BENCH_LEVELS, with the sign-off's
# checks in BENCH_CHECKS
BENCH_LEVELS ?= flk_stream flk_top
BENCH_CHECKS ?= lock,design,bench
bench:
	@status=0; \
	for level in $(BENCH_LEVELS); do \
	  $(SIGNOFF_RUN) signoff/$$level.toml --only $(BENCH_CHECKS) || status=1; \
	done; \
	exit $$status

clean:
	rm -rf build/flk_stream build/flk_top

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
