# Tool commands used by the Makefile

SIM ?= poppy sim
SIM_VERILATE ?= poppy verilate
SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck

# simulator options shared by every run
SIM_FLAGS ?= --threads 1
