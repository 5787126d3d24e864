# ============================================================================
# tools.mk : synthesis, layout, simulation and equivalence tools
# ============================================================================

# Synthesis
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route, which runs OpenROAD's Tcl
PNR          := laypnr
PNR_SETUP_FILE := tools/pnr_setup.tcl
PNR_RUN       = PNR_SETUP=$(PNR_SETUP_FILE) $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# Pictures, from the DEF, since the router's database is not readable by OpenROAD
VIEWER       := openroad
VIEWER_RUN    = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit

# Simulation and equivalence
SIM          := poppy
EQUIV        := eqcheck

# Own checks
# Flat timing runs in the router's timer, which takes the script last.
# Netlists are simulated in four states with the kit's cell models, whose
# specify blocks hold only zero delays; the scripts fill in the file list
# and the testbench's name.
CHECK_PNR     = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
CHECK_SIM     = $(SIM) sim -nospecify -f {files} --top {top}

# Versions, for the records in runs/
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(SIM) --version; $(EQUIV) --version

# Cells that synthesis leaves alone: scan flops (swapped in later), latches,
# three-state and delay cells, and cells with no function
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp \
                  sg13g2_ebufn* sg13g2_einvn* sg13g2_fill* sg13g2_decap*
