# SYNTHESIS
SYNTH_THREADS = 8
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_SDC_DIR = /opt/signoff

# PLACE AND ROUTE
# OpenROAD Tcl scripts run unchanged here, and each pins its own thread count.
PNR_THREADS = 8
PNR = laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit
# Settings in the router's own commands, sourced by the layout stages by name
PNR_HOOKS = tools/hooks

# SIMULATION
SIM_THREADS = 4
SIM = poppy sim --threads $(SIM_THREADS)
SIM_RUN = tools/simulate.sh $(SIM_THREADS)

# EQUIVALENCE
EQUIV_THREADS = 8
EQUIV = tools/equiv.sh
EQUIV_RTL = tools/equiv_rtl.sh
