# Hand-off views of both levels, and their constraints checked against the project's

HANDOFF := $(FLOW_BUILD_ROOT)/handoff
HANDOFF_WORK := $(FLOW_BUILD_ROOT)/handoff-work
HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain),+local-changes)
HANDOFF_MODES := func scan_shift
HANDOFF_CORNERS := SS FF
HANDOFF_TIMER ?= sta -no_splash -exit
HANDOFF_TOLERANCE_PS ?= 3
HANDOFF_LANE := $(HANDOFF)/rtu_lane
HANDOFF_TOP := $(HANDOFF)/urmston_rtu

# files of each level's folder
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1).$(mode).$(corner).sdc))
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .spef .odb _SS.lib _TT.lib _FF.lib) $(call handoff_sdcs,$(1))

# gathered from the flow's databases and views
$(HANDOFF_LANE)/rtu_lane.gds: $(LANE)/final.gds
$(HANDOFF_LANE)/rtu_lane.spef: $(LANE)/final.spef
$(HANDOFF_LANE)/rtu_lane.odb: $(LANE)/final.odb
$(HANDOFF_LANE)/rtu_lane.lef: $(LANE)/views/rtu_lane.lef
$(HANDOFF_LANE)/rtu_lane.v: $(LANE)/views/rtu_lane.v
$(foreach corner,SS TT FF,$(eval $(HANDOFF_LANE)/rtu_lane_$(corner).lib: $(LANE)/views/rtu_lane_$(corner).lib))
$(HANDOFF_TOP)/urmston_rtu.gds: $(TOP)/views/urmston_rtu.gds
$(HANDOFF_TOP)/urmston_rtu.spef: $(TOP)/views/urmston_rtu.spef
$(HANDOFF_TOP)/urmston_rtu.odb: $(TOP)/final.odb
$(HANDOFF_TOP)/urmston_rtu.v: $(TOP)/views/urmston_rtu.v
$(foreach corner,SS TT FF,$(eval $(HANDOFF_TOP)/urmston_rtu_$(corner).lib: $(TOP)/views/urmston_rtu_$(corner).lib))
$(addprefix $(HANDOFF_LANE)/rtu_lane,.gds .spef .odb .lef .v _SS.lib _TT.lib _FF.lib) \
$(addprefix $(HANDOFF_TOP)/urmston_rtu,.gds .spef .odb .v _SS.lib _TT.lib _FF.lib):
	@mkdir -p $(@D)
	cp $< $@
$(TOP)/views/urmston_rtu.gds $(TOP)/views/urmston_rtu.spef: $(TOP)/views/urmston_rtu_SS.lib

# The top's abstract, with its M8 stripes published as supply pins beside the grid's M9 pins.
$(HANDOFF_TOP)/urmston_rtu.lef: $(TOP)/final.odb flow/abstract.tcl scripts/check_supply_pins.py
	$(call flow_run,urmston_rtu abstract,$(HANDOFF_WORK)/urmston_rtu/abstract.log,FLOW_LEVEL=urmston_rtu FLOW_BUILD=$(TOP) \
	  FLOW_SUPPLY_PIN_LAYERS="M8 M9" FLOW_ABSTRACT_OUT=$@.new $(call layout,flow/abstract.tcl))
	$(PYTHON) scripts/check_supply_pins.py $@.new M8 M9
	mv $@.new $@

# Constraints of each mode, resolved at each corner on the delivered netlist and parasitics. The
# session's slack with the project's constraints is kept for the comparison below.
handoff_block_libs_rtu_lane :=
handoff_block_libs_urmston_rtu = $(HANDOFF_LANE)/rtu_lane_$(1).lib
define handoff_sdc_rule
$(HANDOFF)/$(1)/$(1).%.sdc: scripts/handoff_sdc.tcl $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef \
    $$$$(wildcard constraints/$(1).*.sdc) $(if $(filter urmston_rtu,$(1)),$(HANDOFF_LANE)/rtu_lane_SS.lib $(HANDOFF_LANE)/rtu_lane_TT.lib $(HANDOFF_LANE)/rtu_lane_FF.lib)
	$$(call flow_run,$(1) hand-off constraints ($$*),$(HANDOFF_WORK)/$(1)/$$*.project.log,\
	  HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$(word 1,$$(subst ., ,$$*)) HANDOFF_CORNER=$$(word 2,$$(subst ., ,$$*)) \
	  HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef \
	  HANDOFF_BLOCK_LIBS="$$(call handoff_block_libs_$(1),$$(word 2,$$(subst ., ,$$*)))" \
	  HANDOFF_SDC=constraints/$(1).$$(word 1,$$(subst ., ,$$*)).sdc HANDOFF_RESULT=$(HANDOFF_WORK)/$(1)/$$*.project \
	  HANDOFF_OUT=$$@ HANDOFF_COMMIT=$$(HANDOFF_COMMIT) $(HANDOFF_TIMER) scripts/handoff_sdc.tcl)
	@grep "^handoff sdc:" $(HANDOFF_WORK)/$(1)/$$*.project.log
endef
$(eval $(call handoff_sdc_rule,rtu_lane))
$(eval $(call handoff_sdc_rule,urmston_rtu))

$(HANDOFF)/%/MANIFEST.rst: $$(call handoff_files,$$*) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py $* $(@D) "$(HANDOFF_COMMIT)"

.PHONY: handoff handoff-timing handoff-timing-bad
handoff: $(HANDOFF_LANE)/MANIFEST.rst $(HANDOFF_TOP)/MANIFEST.rst

# Fresh sessions on the delivered netlist, SPEF and constraints of each mode give the slack of the
# project's constraints, setup and hold at SS and FF, within the tolerance.
handoff_cases = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF,$(mode):$(corner):$(HANDOFF)/$(1)/$(1).$(mode).$(corner).sdc:$(HANDOFF_WORK)/$(1)/$(mode).$(corner).project))
handoff-timing: handoff
	@HANDOFF_TIMER="$(HANDOFF_TIMER)" HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) scripts/check_handoff_sdc.sh rtu_lane \
	  $(HANDOFF_LANE)/rtu_lane.v $(HANDOFF_LANE)/rtu_lane.spef - $(HANDOFF_WORK)/rtu_lane/check $(call handoff_cases,rtu_lane)
	@HANDOFF_TIMER="$(HANDOFF_TIMER)" HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) scripts/check_handoff_sdc.sh urmston_rtu \
	  $(HANDOFF_TOP)/urmston_rtu.v $(HANDOFF_TOP)/urmston_rtu.spef "$(addprefix $(HANDOFF_LANE)/rtu_lane_,SS.lib FF.lib)" \
	  $(HANDOFF_WORK)/urmston_rtu/check $(call handoff_cases,urmston_rtu)

# The lane's functional constraints at SS with leaf_taken's input delay 20 ps later, and the project's
# own constraints, which source the sign-off helper; then a top abstract without its M8 pins.
$(HANDOFF_WORK)/bad/rtu_lane.func.SS.sdc: $(HANDOFF_LANE)/rtu_lane.func.SS.sdc
	@mkdir -p $(@D)
	awk '$$1 == "set_input_delay" && / -max / && /\{leaf_taken\}/ { $$2 = sprintf("%.4f", $$2 + 20.0) } { print }' $< > $@
	@if cmp -s $< $@; then echo "FAIL handoff timing bad input: no input delay of leaf_taken to move"; exit 1; fi

handoff-timing-bad: $(HANDOFF_WORK)/bad/rtu_lane.func.SS.sdc
	$(call check_must_fail,handoff_timing_bad,HANDOFF_TIMER="$(HANDOFF_TIMER)" scripts/check_handoff_sdc.sh rtu_lane \
	  $(HANDOFF_LANE)/rtu_lane.v $(HANDOFF_LANE)/rtu_lane.spef - $(HANDOFF_WORK)/bad \
	  func:SS:$(HANDOFF_WORK)/bad/rtu_lane.func.SS.sdc:$(HANDOFF_WORK)/rtu_lane/func.SS.project,FAIL handoff timing rtu_lane func SS: setup)
	$(call check_must_fail,handoff_standalone_bad,HANDOFF_TIMER="$(HANDOFF_TIMER)" scripts/check_handoff_sdc.sh rtu_lane \
	  $(HANDOFF_LANE)/rtu_lane.v $(HANDOFF_LANE)/rtu_lane.spef - $(HANDOFF_WORK)/bad \
	  func:SS:constraints/rtu_lane.func.sdc:$(HANDOFF_WORK)/rtu_lane/func.SS.project,does not stand alone)
	$(call check_must_fail,supply_pins_bad,$(PYTHON) scripts/check_supply_pins.py $(TOP)/views/urmston_rtu.lef M8 M9,FAIL supply pins: VDD has no pin on M8)
