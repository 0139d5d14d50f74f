# Tool commands

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
THREADS ?= 4

# Synthesis of a level: LEVEL OUT_DIR SDC THREADS SOURCES
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# A layout stage: SCRIPT, with the level and folders in the environment
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

# Static timing of a whole design: SCRIPT, with its inputs in the environment
TIMER_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

# Equivalence of a netlist with the RTL: LEVEL BUILD_DIR NETLIST SOURCES
EQUIV_RUN = tools/equiv.sh

# Simulation of a netlist test: FILE_LIST TOP LOG, then parameters and plusargs
NETSIM_RUN = tools/netsim.sh

# Clock tree options of the place-and-route tool, read by flow/backend.mk
# The skew bound keeps the tree builder from spending skew on timing.
TREE_OPTIONS = -max_skew 30

# Settings of the place-and-route tool's own, sourced by each layout stage that repairs
PNR_SETTINGS = tools/pnr_settings.tcl
