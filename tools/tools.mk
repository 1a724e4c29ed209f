# ============================================================================
# tools.mk                          Tool commands and common options
# ============================================================================

# Threads
THREADS        := 8

# Programs
SYNTH_EXE      := gatesyn
PNR_EXE        := laypnr
SIM_EXE        := poppy
EQUIV_EXE      := eqcheck
VIEW_EXE       := openroad

# Command lines
SYNTH          := $(SYNTH_EXE)
SYNTH_SCRIPT   := tools/synth.tcl
PNR            := $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit
VIEW           := env QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -no_init -no_splash -threads $(THREADS) -exit
SIM            := $(SIM_EXE)
SIM_UNIT       := tools/sim_unit.sh
SIM_MBIST      := tools/sim_mbist.sh
EQUIV          := $(EQUIV_EXE)
EQUIV_JOB      := tools/equiv.sh
EQUIV_WALL_S   := 3600

# Messages that the flow prints from the tools' logs
SYNTH_NOTES    := FLOW-040
GROUTE_NOTES   := GRT-9010|GRT-9011|GRT-0018
ROUTE_NOTES    := Number of violations
EXTRACT_NOTES  := RCX-0045
