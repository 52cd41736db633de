# Tool commands for the Makefile. Every stage runs on THREADS threads.
THREADS ?= 8

SYNTHESIS := gatesyn tools/synth.tcl
LAYOUT := laypnr -threads $(THREADS) -no_splash -exit
PICTURE := QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit
SIGNOFF := signoff

# Shift simulation of the routed netlist, in the build folder
SCAN_SHIFT := tools/scan_sim.sh

# Equivalence of the synthesized netlist with the RTL, in the build folder
EQUIVALENCE := tools/equivalence.sh
export EQUIVALENCE_SECONDS := 1800

# Header error run of the ECO trial: rtl, netlist or routed, then the run's folder
ECO_TRIAL_SIM := tools/eco_trial_sim.sh
