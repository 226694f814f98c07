# Commands behind the flow's generic make variables.
THREADS ?= 8

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -exit -threads $(THREADS)
SIM = poppy sim
EQUIV = eqcheck
