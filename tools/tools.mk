# SYNTHESIS
# Called as $(SYNTH) OUT_DIR SDC RTL_FILES..
SYNTH = gatesyn tools/synth.tcl

# PLACE AND ROUTE
# Called as $(PNR) SCRIPT; the script keeps to OpenROAD's commands.
PNR = laypnr -exit

# The router's own settings for the ECO stage, which flow/eco.tcl sources.
ECO_TOOL_SETTINGS = tools/eco_settings.tcl

# SIMULATION
# Called as $(SIM) FILES.. +PLUSARGS; four-state, exits 1 on an error.
SIM = poppy sim --top $(BENCH_TOP) --seed $(SEED) --threads 4

# EQUIVALENCE
# Called as $(EQUIV) NETLIST OUT_DIR RTL_FILES..
EQUIV = tools/equiv.sh

# NETLIST SIMULATION
# Called as $(call GATE_SIM,TOP,FILES..); four-state, without the cells' timing.
GATE_SIM = poppy sim -nospecify --seed $(SEED) --threads 4 --top $(1) $(2)
