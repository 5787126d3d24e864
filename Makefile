# ============================================================================
# Makefile : Bansko-FLK implementation flow
# ============================================================================

LEVEL   ?= flk_stream
THREADS ?= 4

# REL=21 lays out release 2.1, the 130 MHz grade on the compact outline,
# and REL=32 release 3.2, the 150 MHz grade with the spare cells and clock
# settings of flow/LEVEL/rel32.mk, in build/LEVEL_REL. Both come from the
# same sources, and the grade's package sets the core clock.
REL          ?= 21
RELEASES     := 21 32
REL_GRADE_32 := 150
ifeq ($(filter $(REL),$(RELEASES)),)
$(error REL=$(REL) is none of the releases $(RELEASES))
endif
GRADE     := $(REL_GRADE_$(REL))
OUTLINE   := compact
SUFFIX    := _$(REL)
SDC_GRADE := $(if $(GRADE),_$(GRADE))
B         := build/$(LEVEL)$(SUFFIX)

# The core clock of each grade, for the simulations of the own checks
CORE_PERIOD_150 := 6.6665
CORE_HALF_150   := 3.33325
ACLK_PERIOD_150 := 13.333
CORE_PERIOD     := $(if $(GRADE),$(CORE_PERIOD_$(GRADE)),7.692)
CORE_HALF       := $(if $(GRADE),$(CORE_HALF_$(GRADE)),3.846)
ACLK_PERIOD     := $(if $(GRADE),$(ACLK_PERIOD_$(GRADE)),15.384)

include tools/tools.mk
include flow/$(LEVEL)/config.mk
include flow/$(LEVEL)/$(OUTLINE).mk
-include $(if $(GRADE),flow/$(LEVEL)/grade$(GRADE).mk)
-include flow/$(LEVEL)/rel$(REL).mk
include scripts/checks/checks.mk
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
# tb/ holds release 1.0's testbench and pending list. Both releases are
# tested by that bench with the bench and pending-list patches of releases
# 1.1, 1.2 and 3.0 and of mend/ applied in turn, in build/bench/tb, which
# the design files name. A patch must apply exactly: no fuzz, no offset and
# no reversed hunk.
BENCH_PATCHES := $(foreach dir,eco/eco1 eco/eco2 grade/150 mend,$(sort $(wildcard $(dir)/*_bench.patch $(dir)/*_pending.patch)))
BENCH_COPY    := build/bench

.PHONY: bench-copy
bench-copy: $(BENCH_COPY)/patched

$(BENCH_COPY).sig: FORCE
	@mkdir -p build
	@python3 scripts/stamp.py $@ $(shell find tb -type f | sort) $(BENCH_PATCHES)

$(BENCH_COPY)/patched: $(BENCH_COPY).sig
	@echo "== testbench copy"
	@rm -rf $(BENCH_COPY)
	@mkdir -p $(BENCH_COPY)
	@cp -r tb $(BENCH_COPY)/
	@for patch in $(BENCH_PATCHES); do \
	  patch -d $(BENCH_COPY) -p1 -F0 --forward --batch --no-backup-if-mismatch < $$patch > $(BENCH_COPY).log 2>&1 \
	    && ! grep -q 'with fuzz\|(offset' $(BENCH_COPY).log \
	    || { cat $(BENCH_COPY).log; echo "== $$patch does not apply cleanly"; rm -rf $(BENCH_COPY); exit 1; }; \
	done
	@touch $@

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
RTL_FILES       := $(or $($(TOP)_RTL),$(shell python3 scripts/rtl_files.py --grade $(or $(GRADE),130) \
                     $(TOP) $(SYNTH_BLACKBOX)))

# The last routed stage
FINAL           := $(B)/11_eco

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
        flow $(addprefix flow-,$(RELEASES)) early check bench bench-runs clean route-check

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
INPUTS_7_place   = $(B)/6_pdn.odb flow/common/place.tcl flow/common/scan_stitch.tcl flow/common/macro_ties.tcl \
                   flow/common/report.tcl $(LOAD)$(if $(SPARE_MIX), flow/common/spares.tcl)
SETTINGS_7_place = $(PLACE_DENSITY) $(PLACE_KEEP_RESIZE) $(MACRO_TIE_FANOUT) $(AREA_RECOVERY) $(PORT_BUFFERS_KEPT) $(ROUTING_LAYERS) $(SETUP_MARGIN) $(SCAN_CHAINS) $(SCAN_EXCLUDE) $(SCAN_ORDER)$(if $(SPARE_MIX), $(SPARE_SETTINGS))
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

# The views come with the synthesized netlist, which sign-off proves the
# layout equal to
abstract: $(B)/$(TOP).lef $(B)/$(TOP).gds $(B)/1_synth.v

# Partition views for the top, kept up to date by the partition's own make.
# That make runs without the top's settings in its environment, since a
# setting that only the top has (ECO_BALANCE) would reach the partition's
# scripts.
ifneq ($(BLOCKS),)
$(BLOCK_LEFS) $(BLOCK_LIBS_SLOW) $(BLOCK_INSERTIONS) &: FORCE
	@env $(foreach v,$(FLK_ENV),-u FLK_$(v)) $(MAKE) --no-print-directory LEVEL=$(BLOCKS) REL=$(REL) abstract
endif

# ----------------------------------------------------------------------------
# Both levels, sign-off and checks
# ----------------------------------------------------------------------------
# The top's synthesis needs only the partition's ports, so it runs beside
# the partition's layout, and under make -j2 the two releases run side by
# side.
flow: $(addprefix flow-,$(RELEASES))

$(addprefix flow-,$(RELEASES)): flow-%:
	@$(MAKE) --no-print-directory LEVEL=flk_top REL=$* synth
	@$(MAKE) --no-print-directory LEVEL=flk_stream REL=$* abstract
	@$(MAKE) --no-print-directory LEVEL=flk_top REL=$* gds

# SIGNOFF_FLAGS passes --record or --release to every configuration. The
# sign-off runs without this make's own flags and variables, which a make
# inside it would otherwise read.
SIGNOFF_FLAGS ?=
SIGNOFF_RUN = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff run -j $(THREADS) $(SIGNOFF_FLAGS)

# Each early run has a folder of its own, since a run empties its folder
LEVELS := $(foreach rel,$(RELEASES),flk_stream_$(rel) flk_top_$(rel))
early:
	@status=0; \
	for level in $(LEVELS); do \
	  echo "$(SIGNOFF_RUN) signoff/$$level.toml --early build/$$level/7_place.def"; \
	  $(SIGNOFF_RUN) signoff/$$level.toml --early build/$$level/7_place.def --out build/signoff/early/$$level \
	    || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off of both releases
# ----------------------------------------------------------------------------
# Each release runs in a lane of its own: the partition, then the top,
# which reads the partition's run, then the release's own checks, so that
# two sign-off runs go at a time (two tops together took 25 GB at most).
# Every part runs whatever the others gave, and the target fails if any of
# them failed or left no status.
SIGNOFF_LOGS  := build/signoff/logs
SIGNOFF_LANE   = flk_stream_$(1) flk_top_$(1) checks_$(1)
SIGNOFF_PARTS := $(foreach rel,$(RELEASES),$(call SIGNOFF_LANE,$(rel)))

signoff: bench-copy
	@$(MAKE) --no-print-directory -j2 flow
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@$(foreach rel,$(RELEASES),$(MAKE) --no-print-directory $(addprefix signoff-run-,$(call SIGNOFF_LANE,$(rel))) & ) \
	  wait
	@failed=0; \
	for part in $(SIGNOFF_PARTS); do \
	  status=$$(cat $(SIGNOFF_LOGS)/$$part.status 2>/dev/null || echo none); \
	  echo "$$part: exit $$status"; \
	  [ "$$status" = 0 ] || failed=1; \
	done; \
	exit $$failed

$(foreach rel,$(RELEASES),$(eval signoff-run-flk_top_$(rel): signoff-run-flk_stream_$(rel)))
$(foreach rel,$(RELEASES),$(eval signoff-run-checks_$(rel): signoff-run-flk_top_$(rel)))

$(addprefix signoff-run-,$(LEVELS)): signoff-run-%:
	@$(SIGNOFF_RUN) signoff/$*.toml > $(SIGNOFF_LOGS)/$*.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$*.status
	@cat $(SIGNOFF_LOGS)/$*.log

$(addprefix signoff-run-checks_,$(RELEASES)): signoff-run-checks_%:
	@$(MAKE) --no-print-directory signoff-checks REL=$* > $(SIGNOFF_LOGS)/checks_$*.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/checks_$*.status
	@echo "== own checks of release $*"; cat $(SIGNOFF_LOGS)/checks_$*.log

# Router violations, unrouted nets and routed slack of both levels of both
# releases, against the releases' pending list
route-check: bench-copy
	@for level in $(LEVELS); do \
	  echo "python3 scripts/check_route.py $$level ..."; \
	  python3 scripts/check_route.py $$level --reports build/$$level/reports \
	    --pending $(BENCH_COPY)/tb/pending || exit 1; \
	done

check: bench-copy
	python3 scripts/check_floorplan.py flk_stream --pending $(BENCH_COPY)/tb/pending
	python3 scripts/check_floorplan.py flk_top --pending $(BENCH_COPY)/tb/pending

# The benches of both levels of both releases, or of BENCH_LEVELS, with the
# sign-off's checks in BENCH_CHECKS
BENCH_LEVELS ?= $(LEVELS)
BENCH_CHECKS ?= lock,design,bench
bench: bench-copy
	@status=0; \
	for level in $(BENCH_LEVELS); do \
	  $(SIGNOFF_RUN) signoff/$$level.toml --only $(BENCH_CHECKS) --out build/signoff/bench/$$level || status=1; \
	done; \
	exit $$status

# Runs of the port-level bench outside the sign-off's twelve, and the unit
# bench of the register file's reset skew, at both grades in the simulator
BENCH_RUNS  ?= queue_line_drop queue_double_cut line_slip_mtp_lock line_slip_rx_reset line_delay \
               table_take_reset master_early master_step lock_spread_1080 axi_reset_ready
BENCH_UNITS ?= flk_axi_regs_skew_tb=$(BENCH_COPY)/tb/flk_axi_regs_skew_tb.sv
bench-runs: bench-copy
	python3 scripts/bench_runs.py --design designs/flk_top.json --design designs/flk_top_150.json \
	  --models $(CHECK_MODELS) --work build/bench_runs --jobs $(THREADS) \
	  $(addprefix --run ,$(BENCH_RUNS)) $(addprefix --unit ,$(BENCH_UNITS))

clean:
	rm -rf $(addprefix build/,$(LEVELS))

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
