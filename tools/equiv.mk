# ============================================================================
# equiv.mk : equivalence of a level's last netlist to its RTL
# ============================================================================

EQUIV_DIR     ?= $(B)/equiv
EQUIV_THREADS ?= $(THREADS)
EQUIV_WALL    ?= 1200
EQUIV_STAGES  ?= $(B)/1_synth_stages
EQUIV_FAULT   ?= tests/cases/equiv/one_gate.sed

# Scan chains are stitched in layout and tied off in the RTL, so the chain
# outputs are compared in neither design and shift is held off
EQUIV_REMOVE_PORTS ?= scan_out
EQUIV_CONSTANTS    ?= scan_en=0

# Every port that a clock is defined on, in any mode
EQUIV_SDC ?= $(wildcard $(dir $(FLOW_SDC))$(TOP)_*.sdc)

# ----------------------------------------------------------------------------
# Netlist under test
# ----------------------------------------------------------------------------
# The newest of the routed netlist, the placed database and the synthesized
# netlist. A placed database newer than the routed netlist has not been
# routed yet, so the netlist written from it is the last one of the flow.
EQUIV_PLACED  := $(EQUIV_DIR)/7_place.v
EQUIV_OUTPUTS := $(wildcard $(B)/11_eco.v $(B)/10_route.v $(B)/7_place.odb $(B)/1_synth.v)
EQUIV_LAST    := $(if $(EQUIV_OUTPUTS),$(firstword $(shell ls -t $(EQUIV_OUTPUTS))))
EQUIV_NETLIST ?= $(if $(filter %.odb,$(EQUIV_LAST)),$(EQUIV_PLACED),$(or $(EQUIV_LAST),$(EQUIV_PLACED)))

$(EQUIV_PLACED): FORCE
	@mkdir -p $(@D)
	@IN_DB=$(B)/7_place.odb OUT=$@ $(PNR_RUN) flow/common/netlist.tcl > $(EQUIV_DIR)/7_place_netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/7_place_netlist.log; exit 1; }

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
# Word-level RTL, with the SRAM macros and partitions as boxes compared at
# their pins
$(EQUIV_DIR)/reference.v: $(RTL_FILES) $(SRAM_LIBS_SLOW) tools/equiv.mk
	@mkdir -p $(@D)
	@$(SYNTH) ref --top $(TOP) --lib $(STD_LIB_SLOW) $(foreach lib,$(SRAM_LIBS_SLOW),--lib $(lib)) \
	  $(foreach box,$(SYNTH_BLACKBOX),--blackbox $(box)) \
	  $(foreach port,$(EQUIV_REMOVE_PORTS),--remove-port $(port)) \
	  --findings $(EQUIV_DIR)/reference.findings -o $@ $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# equiv_prove NETLIST RUN_DIR EXPECTED_EXIT
# Only the expected exit passes. The prover's own budget ends a run with no
# answer (exit 2); the timeout only catches a run that hangs past it.
define equiv_prove
	@python3 tools/equiv_job.py --top $(TOP) --netlist $(1) --reference $(EQUIV_DIR)/reference.v \
	  $(if $(wildcard $(EQUIV_STAGES)/hints.lec),--stages $(EQUIV_STAGES)) \
	  $(foreach lib,$(STD_LIB_SLOW) $(SRAM_LIBS_SLOW),--lib $(lib)) \
	  $(foreach sdc,$(EQUIV_SDC),--sdc $(sdc)) \
	  $(foreach port,$(EQUIV_REMOVE_PORTS),--remove-port $(port)) \
	  $(foreach constant,$(EQUIV_CONSTANTS),--constant $(constant)) \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) --run $(2)
	@cd $$(realpath $(2)) || exit 1; start=$$(date +%s); \
	  timeout -k 30 $$(($(EQUIV_WALL) + 300)) $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  echo "$(LEVEL) $(1): exit $$status, expected $(3), $$(($$(date +%s) - start)) s" | tee result.txt; \
	  grep -h 'Verdict:' eqcheck.out || tail -5 eqcheck.out; \
	  test $$status -eq $(3) || { echo "== $(LEVEL) failed, see $(2)"; exit 1; }
endef

.PHONY: equiv equiv-fault

equiv: $(filter $(EQUIV_PLACED),$(EQUIV_NETLIST)) $(EQUIV_DIR)/reference.v
	@echo "== $(LEVEL) equiv"
	$(call equiv_prove,$(EQUIV_NETLIST),$(EQUIV_DIR)/run,0)

# One gate of the netlist changed, which the proof must find (exit 1)
equiv-fault: $(filter $(EQUIV_PLACED),$(EQUIV_NETLIST)) $(EQUIV_DIR)/reference.v
	@echo "== $(LEVEL) equiv-fault"
	@mkdir -p $(EQUIV_DIR)/fault
	@sed -f $(EQUIV_FAULT) $(EQUIV_NETLIST) > $(EQUIV_DIR)/fault/netlist.v
	@! cmp -s $(EQUIV_NETLIST) $(EQUIV_DIR)/fault/netlist.v \
	  || { echo "$(EQUIV_FAULT) changes nothing in $(EQUIV_NETLIST)"; exit 1; }
	$(call equiv_prove,$(EQUIV_DIR)/fault/netlist.v,$(EQUIV_DIR)/fault/run,1)
