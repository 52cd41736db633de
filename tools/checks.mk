# Tool commands of the project's own checks, in the build folder

# Four-state reset run: rtl, netlist or routed, then the run's folder
RESET_SIM := tools/reset_sim.sh

# Activity of the workload's full-load and idle windows on the placed netlist,
# and the power of each at the typical corner: layout folder, then run folder
POWER_SIM := tools/power_sim.sh

# Layout sessions of the breakdown by class and power group: one per database
BREAKDOWN := laypnr -threads $(THREADS) -no_splash -exit scripts/breakdown.tcl
