# Tool commands

FLOW_THREADS ?= 8

# synthesis: $(call synthesize,LEVEL,FOLDER,SOURCES)
SYNTHESIS := gatesyn
synthesize = FLOW_THREADS=$(FLOW_THREADS) $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3)

# layout: $(call layout,SCRIPT), with FLOW_LEVEL and FLOW_BUILD in the environment
ROUTER := laypnr
layout = $(ROUTER) -exit -no_init -no_splash -threads $(FLOW_THREADS) $(1)

# equivalence: the RTL without scan outputs against a netlist, in FOLDER/in
EQUIVALENCE := eqcheck
reference = $(SYNTHESIS) ref --top $(1) --remove-port scan_out --findings $(2).findings -o $(2) $(3)
equivalence = cd $(1) && $(EQUIVALENCE) --config job.yaml
equivalence_job = tclsh tools/equivalence_job.tcl $(1) $(FLOW_THREADS) $(2)
