# Layout flow commands

# Synthesis script: mode (netlist or units), output folder, SDC, then the RTL files
SYNTH_CMD = $(SYNTH) tools/synth.tcl

# Router, on a pinned thread count; the stage script comes last
PNR_CMD = $(PNR) -threads $(FLOW_THREADS) -no_init -no_splash -exit

# Router for the checks on a finished layout, on four threads whatever the flow uses
PNR_CHECK_CMD = $(PNR) -threads 4 -no_init -no_splash -exit
