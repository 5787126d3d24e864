# ============================================================================
# checks.mk : the project's own sign-off checks and their tests
# ============================================================================

# The timer and simulator commands, CHECK_PNR and CHECK_SIM, come from the
# tools' make include and reach the checks as FLK_CHECK_PNR and FLK_CHECK_SIM
FLK_ENV += CHECK_PNR CHECK_SIM

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The final netlists, parasitics and DEFs of the release's sign-off runs
# (REL=21 or REL=32, with the grade's constraints); any of them may be given
# on make's command line.
CHECK_SUFFIX   := $(SUFFIX)
CHECKS         := build/checks$(CHECK_SUFFIX)
SIGNOFF_OUT    := build/signoff
CORNER_SLOW    := slow_1p08V_125C
CORNER_FAST    := fast_1p32V_m40C
CHECK_TOP      := $(SIGNOFF_OUT)/flk_top$(CHECK_SUFFIX)
CHECK_STREAM   := $(SIGNOFF_OUT)/flk_stream$(CHECK_SUFFIX)

CHECK_TOP_NETLIST      ?= $(CHECK_TOP)/layout/final.v
CHECK_STREAM_NETLIST   ?= $(CHECK_STREAM)/layout/final.v
CHECK_TOP_SPEF_SLOW    ?= $(CHECK_TOP)/parasitics/$(CORNER_SLOW).spef
CHECK_TOP_SPEF_FAST    ?= $(CHECK_TOP)/parasitics/$(CORNER_FAST).spef
CHECK_STREAM_SPEF_SLOW ?= $(CHECK_STREAM)/parasitics/$(CORNER_SLOW).spef
CHECK_STREAM_SPEF_FAST ?= $(CHECK_STREAM)/parasitics/$(CORNER_FAST).spef
CHECK_TOP_DEF          ?= $(CHECK_TOP)/layout/final.def
CHECK_STREAM_DEF       ?= $(CHECK_STREAM)/layout/final.def
CHECK_STREAM_LEF       ?= build/flk_stream$(CHECK_SUFFIX)/flk_stream.lef
CHECK_TOP_PLACED       ?= build/flk_top$(CHECK_SUFFIX)/7_place.def
CHECK_STREAM_PLACED    ?= build/flk_stream$(CHECK_SUFFIX)/7_place.def

# The releases' pending list, in the testbench copy
CHECK_PENDING          ?= build/bench/tb/pending

KIT_REF        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LEF       := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_FIFO      := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_LINE      := RM_IHPSG13_2P_512x32_c2_bm_bist
CELL_LIB_DIR    := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CHECK_LIBS_SLOW := $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(KIT_REF)/sg13g2_sram/lib/$(SRAM_FIFO)_slow_1p08V_125C.lib \
                   $(KIT_REF)/sg13g2_sram/lib/$(SRAM_LINE)_slow_1p08V_125C.lib
CHECK_LIBS_FAST := $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(KIT_REF)/sg13g2_sram/lib/$(SRAM_FIFO)_fast_1p32V_m55C.lib \
                   $(KIT_REF)/sg13g2_sram/lib/$(SRAM_LINE)_fast_1p32V_m55C.lib
CHECK_MODELS    := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_FIFO).v \
                   $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_LINE).v

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# Clock limits of the plan, section 8.1, and the offset schedule of
# section 8.4, or of section 16.8 for the 150 MHz grade. The utilization
# band runs from 66% down to the figure at which the partition is 5% larger
# than it needs to be (plan, section 7.5).
INSERTION_BLOCK_NS := 5.1
INSERTION_PIN_NS   := 2.7
SKEW_PARTITION_NS  := 0.6
SKEW_HIERARCHY_NS  := 0.8
OFFSET_TOLERANCE   := 0.10
SCHEDULE_TITLE_150 := 16.8 Offset check
SCHEDULE_TITLE     := $(or $(SCHEDULE_TITLE_$(GRADE)),8.4 Offset check)
UTILIZATION_MAX    := 66.0
UTILIZATION_MIN    := 62.9
HOLD_AREA_MAX      := 2.0

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
FLAT = python3 scripts/checks/flat.py $(1) --work $(CHECKS)/flat \
  --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_STREAM_NETLIST) \
  --top-spef slow=$(CHECK_TOP_SPEF_SLOW) --top-spef fast=$(CHECK_TOP_SPEF_FAST) \
  --block-spef slow=$(CHECK_STREAM_SPEF_SLOW) --block-spef fast=$(CHECK_STREAM_SPEF_FAST) \
  --libs slow="$(CHECK_LIBS_SLOW)" --libs fast="$(CHECK_LIBS_FAST)" \
  --block-sdc constraints/flk_stream$(SDC_GRADE)_crossings.sdc \
  --set plan=doc/plan.rst --set schedule_title="$(SCHEDULE_TITLE)"

CHECK_flat_timing = $(call FLAT,flat_timing) \
  --mode func=constraints/flk_top$(SDC_GRADE)_func.sdc --mode shift=constraints/flk_top$(SDC_GRADE)_shift.sdc

CHECK_clock_tree = $(call FLAT,clock_tree) --mode func=constraints/flk_top$(SDC_GRADE)_func.sdc \
  --set insertion_block=$(INSERTION_BLOCK_NS) --set insertion_pin=$(INSERTION_PIN_NS) \
  --set skew_partition=$(SKEW_PARTITION_NS) --set skew_hierarchy=$(SKEW_HIERARCHY_NS)

CHECK_clock_offsets = $(call FLAT,clock_offsets) --mode func=constraints/flk_top$(SDC_GRADE)_func.sdc \
  --set schedule_corner=slow --set offset_tolerance=$(OFFSET_TOLERANCE)

CHECK_clock_slew = $(call FLAT,clock_slew) \
  --mode func=constraints/flk_top$(SDC_GRADE)_func.sdc --mode shift=constraints/flk_top$(SDC_GRADE)_shift.sdc

CHECK_scan_shift = python3 scripts/checks/scan_shift.py --work $(CHECKS)/scan \
  --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_STREAM_NETLIST) \
  $(addprefix --lib ,$(CHECK_LIBS_SLOW)) $(addprefix --model ,$(CHECK_MODELS)) \
  --high scan_mode --high scan_en \
  --reset core_rst_n --reset aresetn --reset rx_rst_n --reset tx_rst_n

# aclk is core_clk divided by 2, edge aligned, and the link clocks run
# apart from both
CHECK_reset_sim = python3 scripts/checks/reset_sim.py --work $(CHECKS)/reset \
  --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_STREAM_NETLIST) \
  $(addprefix --model ,$(CHECK_MODELS)) \
  --clock core_clk=$(CORE_PERIOD)@$(CORE_HALF) --clock aclk=$(ACLK_PERIOD)@0 \
  --clock rx_ls_clk=14.814@1.3 --clock tx_ls_clk=14.814@2.9 \
  --reset core_rst_n --reset aresetn --reset rx_rst_n --reset tx_rst_n

CHECK_utilization = python3 scripts/checks/utilization.py $(CHECK_STREAM_DEF) --level flk_stream \
  --lef $(CELL_LEF) --lef $(KIT_REF)/sg13g2_sram/lef/$(SRAM_LINE).lef \
  --min $(UTILIZATION_MIN) --max $(UTILIZATION_MAX) --pending $(CHECK_PENDING) --name flk_stream$(SUFFIX)

CHECK_hold_buffers = ( python3 scripts/checks/hold_buffers.py $(CHECK_STREAM_DEF) --level flk_stream \
  --max $(HOLD_AREA_MAX) --lef $(CELL_LEF) --lef $(KIT_REF)/sg13g2_sram/lef/$(SRAM_LINE).lef \
  $(addprefix --lib ,$(CHECK_LIBS_SLOW)); stream=$$?; \
  python3 scripts/checks/hold_buffers.py $(CHECK_TOP_DEF) --level flk_top \
  --max $(HOLD_AREA_MAX) --lef $(CELL_LEF) --lef $(KIT_REF)/sg13g2_sram/lef/$(SRAM_FIFO).lef \
  --lef $(CHECK_STREAM_LEF) $(addprefix --lib ,$(CHECK_LIBS_SLOW)) && [ $$stream -eq 0 ] )

# Spare groups of a release that has them, against the placement that
# inserted them. Each level's plan is read from its own settings file,
# since make holds the settings of one level only.
SPARES = python3 scripts/checks/spares.py $(1) --placed $(2) --level $(3) \
  --settings flow/$(3)/rel$(REL).mk --lef $(CELL_LEF) $(addprefix --lef ,$(4))

CHECK_spares = ( $(call SPARES,$(CHECK_STREAM_DEF),$(CHECK_STREAM_PLACED),flk_stream,$(KIT_REF)/sg13g2_sram/lef/$(SRAM_LINE).lef); \
  stream=$$?; \
  $(call SPARES,$(CHECK_TOP_DEF),$(CHECK_TOP_PLACED),flk_top,$(KIT_REF)/sg13g2_sram/lef/$(SRAM_FIFO).lef $(CHECK_STREAM_LEF)) \
  && [ $$stream -eq 0 ] )

# The placed layouts against the floorplan and scan targets of the plan
CHECK_floorplan = python3 scripts/check_floorplan.py flk_stream --pending $(CHECK_PENDING) \
  && python3 scripts/check_floorplan.py flk_top --pending $(CHECK_PENDING)

# Figures of the offset schedule for the integration notes, not a check
SCHEDULE_MARGINS = $(call FLAT,schedule_margins) --mode func=constraints/flk_top$(SDC_GRADE)_func.sdc

.PHONY: schedule-margins
schedule-margins:
	@mkdir -p $(CHECKS)
	@$(SCHEDULE_MARGINS) | tee $(CHECKS)/schedule_margins.txt

CHECK_NAMES := floorplan flat_timing scan_shift reset_sim utilization clock_tree clock_offsets hold_buffers clock_slew
CHECK_NAMES += $(if $(SPARE_MIX),spares)

# Every check is run to its end, whatever the others gave
RUN_CHECKS = mkdir -p $(CHECKS); passed=0; failed=0; \
  $(foreach check,$(CHECK_NAMES),echo "== $(check)"; \
    if $(CHECK_$(check)); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi;) \
  echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

.PHONY: signoff-checks check-scripts checks-placed checks-placed-views $(addprefix check-,$(sort $(CHECK_NAMES)))

$(addprefix check-,$(sort $(CHECK_NAMES))): check-%:
	@mkdir -p $(CHECKS)
	@$(CHECK_$*)

signoff-checks:
	@$(RUN_CHECKS)

# The checks on the placed levels, with the placement's wire estimate in
# place of extracted parasitics, so that they can be tried before routing
PLACED := $(CHECKS)/placed

checks-placed-views:
	@mkdir -p $(PLACED)
	@EXPORT_DEF=build/flk_stream$(SUFFIX)/7_place.def EXPORT_LEFS="$(KIT_REF)/sg13g2_sram/lef/$(SRAM_LINE).lef" \
	  EXPORT_LIBS="$(CHECK_LIBS_SLOW)" EXPORT_NETLIST=$(PLACED)/flk_stream.v EXPORT_SPEF=$(PLACED)/flk_stream.spef \
	  $(PNR_RUN) scripts/checks/export_placed.tcl > $(PLACED)/flk_stream_export.log 2>&1
	@EXPORT_DEF=build/flk_top$(SUFFIX)/7_place.def \
	  EXPORT_LEFS="$(KIT_REF)/sg13g2_sram/lef/$(SRAM_FIFO).lef build/flk_stream$(SUFFIX)/flk_stream.lef" \
	  EXPORT_LIBS="$(CHECK_LIBS_SLOW) build/flk_stream$(SUFFIX)/flk_stream_slow.lib" \
	  EXPORT_NETLIST=$(PLACED)/flk_top.v EXPORT_SPEF=$(PLACED)/flk_top.spef \
	  $(PNR_RUN) scripts/checks/export_placed.tcl > $(PLACED)/flk_top_export.log 2>&1

checks-placed: CHECK_TOP_NETLIST      = $(PLACED)/flk_top.v
checks-placed: CHECK_STREAM_NETLIST   = $(PLACED)/flk_stream.v
checks-placed: CHECK_TOP_SPEF_SLOW    = $(PLACED)/flk_top.spef
checks-placed: CHECK_TOP_SPEF_FAST    = $(PLACED)/flk_top.spef
checks-placed: CHECK_STREAM_SPEF_SLOW = $(PLACED)/flk_stream.spef
checks-placed: CHECK_STREAM_SPEF_FAST = $(PLACED)/flk_stream.spef
checks-placed: CHECK_TOP_DEF          = build/flk_top$(SUFFIX)/7_place.def
checks-placed: CHECK_STREAM_DEF       = build/flk_stream$(SUFFIX)/7_place.def
checks-placed: CHECKS                 = $(PLACED)
checks-placed: checks-placed-views
	@$(RUN_CHECKS)

# ----------------------------------------------------------------------------
# Tests of the checks
# ----------------------------------------------------------------------------
# Each check must fail on its own bad input under tests/cases/checks
check-scripts:
	@passed=0; failed=0; \
	for test in tests/cases/checks/*/test.sh; do \
	  if bash $$test; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL  $$test"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
