# Tools that run the steps, and their command lines

# Synthesis: the script takes the build folder, LANES and the thread count
SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Timing summary lines of the synthesis log
SYNTH_SUMMARY = grep -E 'FLOW-04[0-2]'

# Reference for the equivalence check, written from the RTL
SYNTH_REFERENCE = $(SYNTH) ref --top $(TOP) --names verilog

# Place and route, with OpenROAD's Tcl
PNR = laypnr
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

# Steps of the layout flow that use the place-and-route tool's own commands
PNR_HOOKS = tools/hooks

# Equivalence of a netlist with the RTL
EQUIV = eqcheck
EQUIV_RUN = $(EQUIV) --config

# Gcell edges short of free tracks, read off the route stage's log of the place-and-route tool
ROUTE_SHORT = sh tools/route_short.sh
