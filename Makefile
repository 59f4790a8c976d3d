# Urmston-RTU build

.DEFAULT_GOAL := help
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

include flow/Makefile.inc
include checks.mk
include handoff.mk

.PHONY: help model-test cases unit-test lane-test refill-test top-units-test unit-benches bench throughput feeds feeds-check feeds-check-bad \
  ci-signoff ci-early ci

help:
	@echo "make ci           the checks that run on every landing"
	@echo "make unit-benches the unit, lane, refill path and top unit testbenches"
	@echo "make bench        the top-level testbench in Verilator"
	@echo "make throughput   both sustained workloads with box tests counted at the lanes' testers"
	@echo "make feeds        the top's bump feed points for the static drop, from its grid settings"
	@echo "make lane-flow    lane: synthesis to GDS, checks, views and equivalence"
	@echo "make top-flow     top: synthesis to GDS, checks and views"
	@echo "make checks       own checks: scan shift, four-state reset, Vt share, clocks, flat timing"
	@echo "make checks-bad   each own check on a bad input, which it must fail"
	@echo "make handoff      hand-off views of both levels, with manifests, in build/handoff"
	@echo "make handoff-timing      hand-off constraints timed against the project's"
	@echo "make handoff-timing-bad  that check and the supply pin check on bad inputs"
	@echo "make signoff      every level to GDS, the whole sign-off of each, and the own checks"
	@echo "make release      every level to GDS and the sign-off of each under the release bars"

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

top-units-test:
	tests/top_units/run.sh

unit-benches: unit-test lane-test refill-test top-units-test

# top-level testbench
bench:
	tb/run.sh

# box tests counted where the testers take them, held to eight a cycle
throughput:
	tests/throughput/run.sh

# bump feed points of the top's static drop, from its grid settings
FEEDS_SETTINGS := flow/urmston_rtu.tcl
FEEDS_CONFIG := signoff/urmston_rtu.toml
feeds_derive = tclsh scripts/bump_feeds.tcl $(FEEDS_SETTINGS) $(1) $(2)
feeds_compare = ( $(call feeds_derive,$(1),$(2)) && diff -u $(1) $(2) \
  || { echo "FAIL feeds: $(1) differs from the points that the grid gives (make feeds rewrites them)"; exit 1; } )

feeds:
	$(call feeds_derive,$(FEEDS_CONFIG))

feeds-check:
	@$(call feeds_compare,$(FEEDS_CONFIG),build/feeds/urmston_rtu.toml)
	@echo "PASS feeds: $(FEEDS_CONFIG) holds the points that the grid gives"

# a copy with the first feed point moved by hand
feeds-check-bad:
	@mkdir -p build/feeds/bad
	@sed '0,/^  \["M9", /{/^  \["M9", /s/\]/1]/}' $(FEEDS_CONFIG) > build/feeds/bad/urmston_rtu.toml
	$(call check_must_fail,feeds_bad,$(call feeds_compare,build/feeds/bad/urmston_rtu.toml,build/feeds/bad/derived.toml),FAIL feeds:)

# sign-off groups that need only the sources
ci-signoff:
	$(SIGNOFF) run signoff/urmston_rtu.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# constraints and taps of each level before routing
ci-early: lane-check top-synth
	$(SIGNOFF) run signoff/rtu_lane.toml -j $(SIGNOFF_CORES) --early build/rtu_lane/placed.def --out build/signoff/ci-early-lane
	$(SIGNOFF) run signoff/urmston_rtu.toml -j $(SIGNOFF_CORES) --early build/urmston_rtu/synth.v --out build/signoff/ci-early-top

# CI in three groups side by side, each a make of its own at -j1 with its threads pinned: sign-off
# at 4 jobs, the layout at 8 threads and the short tests at 2, so that together they take 14 of the
# machine's 15 cores. Each step keeps its log, which is printed when the step fails.
CI_LOGS = $(FLOW_BUILD_ROOT)/ci
CI_SIGNOFF_CORES ?= 4
CI_FLOW_THREADS ?= 8
CI_TEST_JOBS ?= 2
.PHONY: ci-function ci-layout ci-tests

# $(call ci_step,NAME,TARGETS AND VARIABLES)
define ci_step
	@mkdir -p $(CI_LOGS)
	@echo "ci: $(1) started"
	@start=$$(date +%s); \
	if $(MAKE) -j1 --no-print-directory $(2) > $(CI_LOGS)/$(1).log 2>&1; then \
	  echo "ci: $(1) passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "ci: $(1) failed after $$(( $$(date +%s) - start )) s, its log $(CI_LOGS)/$(1).log follows"; \
	  sed 's/^/$(1): /' $(CI_LOGS)/$(1).log; \
	  echo "ci: $(1) failed"; exit 1; \
	fi
endef

ci:
	@rm -rf $(CI_LOGS)
	@start=$$(date +%s); \
	if $(MAKE) -j3 -k --no-print-directory ci-function ci-layout ci-tests; then \
	  echo "ci: all steps passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "ci: failed after $$(( $$(date +%s) - start )) s"; exit 1; \
	fi

ci-function:
	$(call ci_step,ci-signoff,ci-signoff SIGNOFF_CORES=$(CI_SIGNOFF_CORES))

ci-layout:
	$(call ci_step,flow-ci,flow-ci FLOW_THREADS=$(CI_FLOW_THREADS))
	$(call ci_step,ci-early,ci-early FLOW_THREADS=$(CI_FLOW_THREADS) SIGNOFF_CORES=$(CI_SIGNOFF_CORES))

ci-tests:
	$(call ci_step,model-test,model-test)
	$(call ci_step,throughput,throughput JOBS=$(CI_TEST_JOBS))
	$(call ci_step,unit-benches,unit-benches)
	$(call ci_step,feeds,feeds-check feeds-check-bad)

# Every level from synthesis to GDS, the whole sign-off of each, and the own checks. The top's
# flow runs beside the lane's sign-off, and the own checks once both flows are done, because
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

# The release bars at both levels, on the layouts that the flows build. Both flows run first,
# then the lane's run, whose verdict in build/signoff/rtu_lane the top's levels check reads,
# then the top's. The runs go one after the other: each takes the machine's memory.
SIGNOFF_RELEASE_CORES ?= 14

.PHONY: release release-lane release-top
release: release-top
	@cat $(SIGNOFF_LOG)

release-lane: lane-flow top-flow
	$(call timed_step,lane release,$(SIGNOFF) run signoff/rtu_lane.toml -j $(SIGNOFF_RELEASE_CORES) --release --out build/signoff/rtu_lane)

release-top: release-lane
	$(call timed_step,top release,$(SIGNOFF) run signoff/urmston_rtu.toml -j $(SIGNOFF_RELEASE_CORES) --release --out build/signoff/urmston_rtu)

# layout pictures of the top for the README: placed, and routed with its upper layers
.PHONY: picture
picture: doc/figures/urmston_rtu_placed.png doc/figures/urmston_rtu_routed.png
doc/figures/urmston_rtu_placed.png: build/urmston_rtu/placed.def scripts/layout_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_LEVEL=urmston_rtu PICTURE_DEF=$< PICTURE_OUT=$@ \
	  openroad -exit -no_init scripts/layout_picture.tcl > build/urmston_rtu/logs/picture.log 2>&1
doc/figures/urmston_rtu_routed.png: build/urmston_rtu/final.def scripts/layout_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_LEVEL=urmston_rtu PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_LAYERS="M6 M7 M8 M9" \
	  openroad -exit -no_init scripts/layout_picture.tcl > build/urmston_rtu/logs/picture_routed.log 2>&1
