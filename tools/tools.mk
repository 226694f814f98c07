# Commands behind the flow's generic make variables.
THREADS ?= 8

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -exit -threads $(THREADS)
SIM = poppy sim
EQUIV = eqcheck

# The four tools are installed with the machine; CI fails early if one is missing.
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool >/dev/null || { echo "tool missing: $$tool"; exit 1; }; \
	done
