# Urmston-RTU build

.DEFAULT_GOAL := help
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

include flow/Makefile.inc
include checks.mk

.PHONY: help model-test cases unit-test lane-test refill-test bench throughput ci-signoff ci-early ci

help:
	@echo "make ci           the checks that run on every landing"
	@echo "make bench        the top-level testbench in Verilator"
	@echo "make throughput   the sustained workload with box tests counted at the lanes' testers"
	@echo "make lane-flow    lane: synthesis to GDS, checks, views and equivalence"
	@echo "make top-flow     top: synthesis to GDS, checks and views"
	@echo "make checks       own checks: scan shift, four-state reset, Vt share, clocks, flat timing"
	@echo "make checks-bad   each own check on a bad input, which it must fail"
	@echo "make signoff      every level to GDS, the whole sign-off of each, and the own checks"

# reference model and its cases
model-test:
	$(PYTHON) -m unittest discover -s tests/model -t .

cases:
	$(PYTHON) -m model.rtu_model.cases --out tests/cases

# unit benches
unit-test:
	$(MAKE) -C tests/unit

lane-test:
	tests/lane/run.sh

refill-test:
	tests/refill/run.sh

# top-level testbench
bench:
	tb/run.sh

# box tests counted where the testers take them, held to eight a cycle
throughput:
	tests/throughput/run.sh

# sign-off groups that need only the sources
ci-signoff:
	$(SIGNOFF) run signoff/urmston_rtu.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# constraints and taps of each level before routing
ci-early: lane-check top-synth
	$(SIGNOFF) run signoff/rtu_lane.toml -j $(SIGNOFF_CORES) --early build/rtu_lane/placed.def --out build/signoff/ci-early-lane
	$(SIGNOFF) run signoff/urmston_rtu.toml -j $(SIGNOFF_CORES) --early build/urmston_rtu/synth.v --out build/signoff/ci-early-top

ci: model-test throughput ci-signoff flow-ci ci-early
	@echo "ci: all steps passed"

# Every level from synthesis to GDS, the whole sign-off of each, and the own checks. The top's
# flow runs beside the lane's sign-off, and the own checks beside the top's sign-off, because
# only the top's sign-off needs the lane's verdict: run it as make -j 3 signoff. SIGNOFF_RECORD
# = --record renews runs/signoff.csv from the run.
SIGNOFF_RECORD ?=
SIGNOFF_LANE_CORES ?= 6
SIGNOFF_TOP_CORES ?= 10
SIGNOFF_LOG = build/signoff/steps.log

# run a step and log its wall time
# $(call timed_step,NAME,COMMAND)
define timed_step
	@mkdir -p build/signoff
	@echo "$$(date -u +%FT%TZ) start $(1)" | tee -a $(SIGNOFF_LOG)
	@started=$$(date +%s); status=0; $(2) || status=$$?; \
	  echo "$$(date -u +%FT%TZ) end $(1): exit $$status after $$(( $$(date +%s) - started )) s" | tee -a $(SIGNOFF_LOG); \
	  exit $$status
endef

.PHONY: signoff signoff-lane signoff-top signoff-checks
signoff: signoff-lane signoff-top signoff-checks
	@cat $(SIGNOFF_LOG)

signoff-lane: lane-flow
	$(call timed_step,lane sign-off,$(SIGNOFF) run signoff/rtu_lane.toml -j $(SIGNOFF_LANE_CORES) $(SIGNOFF_RECORD) --out build/signoff/rtu_lane)

signoff-top: signoff-lane top-flow
	$(call timed_step,top sign-off,$(SIGNOFF) run signoff/urmston_rtu.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_RECORD) --out build/signoff/urmston_rtu)

signoff-checks: lane-flow top-flow
	$(call timed_step,own checks,$(MAKE) checks checks-bad throughput CHECK_STAGE=final)

# layout picture of the placed top for the README
.PHONY: picture
picture: doc/figures/urmston_rtu_placed.png
doc/figures/urmston_rtu_placed.png: build/urmston_rtu/placed.def scripts/layout_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_LEVEL=urmston_rtu PICTURE_DEF=$< PICTURE_OUT=$@ \
	  openroad -exit -no_init scripts/layout_picture.tcl > build/urmston_rtu/logs/picture.log 2>&1
