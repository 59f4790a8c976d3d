# Tool commands

FLOW_THREADS ?= 8

# synthesis: $(call synthesize,LEVEL,FOLDER,SOURCES)
SYNTHESIS := gatesyn
synthesize = FLOW_THREADS=$(FLOW_THREADS) $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3)

# layout: $(call layout,SCRIPT), with FLOW_LEVEL and FLOW_BUILD in the environment, and the router's own
# commands and options as procedures in the hook file
ROUTER := laypnr
layout = FLOW_HOOKS=tools/layout_hooks.tcl $(ROUTER) -exit -no_init -no_splash -threads $(FLOW_THREADS) $(1)

# equivalence: the RTL without scan outputs against a netlist, in FOLDER/in
EQUIVALENCE := eqcheck
reference = $(SYNTHESIS) ref --top $(1) --remove-port scan_out --findings $(2).findings -o $(2) $(3)
equivalence = cd $(1) && $(EQUIVALENCE) --config job.yaml
equivalence_job = tclsh tools/equivalence_job.tcl $(1) $(FLOW_THREADS) $(2)

# GDS merge: $(call stream,DESIGN,DEF,LEFS,GDS_FILES,EMPTY_CELLS,OUT)
STREAM := klayout
FLOW_LAYER_TECH ?= $(FLOW_PLATFORM)/KLayout/asap7.lyt
stream = $(STREAM) -zz -r flow/stream.py -rd design=$(1) -rd def_file=$(2) -rd tech=$(FLOW_LAYER_TECH) \
  -rd "lefs=$(3)" -rd "cells=$(4)" -rd "allow_empty=$(5)" -rd out=$(6)
