# Own checks: scan shift, four-state reset, threshold-voltage share, clock tree and flat timing

include tools/checks.mk

# Stage whose netlist and database the checks read (placed, or final once routed), and the
# routed stage whose netlists and parasitics flat timing reads.
CHECK_STAGE ?= placed
CHECK_FINAL ?= final
CHECK_ROOT = $(or $(FLOW_BUILD_ROOT),build)
CHECK_BUILD = $(CHECK_ROOT)/checks
CHECK_LANE = $(CHECK_ROOT)/rtu_lane
CHECK_TOP = $(CHECK_ROOT)/urmston_rtu
CHECK_SLVT_LIMIT ?= 32
CHECK_TIMEOUT ?= 1800

# a level's database at the stage, its .odb or else its DEF
check_database = $(firstword $(wildcard $(1)/$(CHECK_STAGE).odb $(1)/$(CHECK_STAGE).def) $(1)/$(CHECK_STAGE).odb)
# a level's parasitics at a corner, or its one SPEF where extraction wrote one for both corners
check_spef = $(firstword $(wildcard $(1)/$(CHECK_FINAL)_$(2).spef $(1)/$(CHECK_FINAL).spef) $(1)/$(CHECK_FINAL)_$(2).spef)

# Run a check on a bad input: it must fail, and for the reason given, not for being unable to run.
# $(call check_must_fail,NAME,COMMAND,REASON)
define check_must_fail
	@mkdir -p $(CHECK_BUILD)
	@echo "$(1): run on a bad input, where it must fail"
	@if $(2) > $(CHECK_BUILD)/$(1).log 2>&1; then \
	  tail -n 5 $(CHECK_BUILD)/$(1).log; \
	  echo "FAIL $(1): passed a bad input, see $(CHECK_BUILD)/$(1).log"; exit 1; \
	elif ! grep -q -e '$(3)' $(CHECK_BUILD)/$(1).log; then \
	  tail -n 5 $(CHECK_BUILD)/$(1).log; \
	  echo "FAIL $(1): failed without '$(3)', see $(CHECK_BUILD)/$(1).log"; exit 1; \
	fi
	@grep -m 3 -e '$(3)' $(CHECK_BUILD)/$(1).log
	@grep '^FAIL' $(CHECK_BUILD)/$(1).log | tail -n 1 | grep -v -e '$(3)' || true
	@echo "PASS $(1): fails as it must"
endef

.PHONY: checks checks-bad check-scan check-scan-lane check-scan-top check-scan-bad \
  check-fourstate check-fourstate-bad check-vt check-vt-bad \
  check-clocks check-clocks-lane check-clocks-top check-clocks-bad \
  check-flat-timing check-flat-timing-bad

checks: check-scan check-fourstate check-vt check-clocks check-flat-timing
checks-bad: check-scan-bad check-fourstate-bad check-vt-bad check-clocks-bad check-flat-timing-bad

# scan shift through every chain, the top with the lanes' netlists inside
check-scan: check-scan-lane check-scan-top

check-scan-lane:
	@SCAN_TIMEOUT=$(CHECK_TIMEOUT) SCAN_SIMULATE="$(check_scan_simulate)" tclsh tests/scan/scan_shift.tcl rtu_lane \
	  $(CHECK_LANE)/$(CHECK_STAGE).v $(CHECK_LANE)/scan_chains.txt $(CHECK_BUILD)/scan_lane

check-scan-top:
	@SCAN_TIMEOUT=$(CHECK_TIMEOUT) SCAN_SIMULATE="$(check_scan_simulate)" tclsh tests/scan/scan_shift.tcl urmston_rtu \
	  $(CHECK_TOP)/$(CHECK_STAGE).v $(CHECK_TOP)/scan_chains.txt $(CHECK_BUILD)/scan_top \
	  $(CHECK_LANE)/$(CHECK_STAGE).v $(CHECK_LANE)/scan_chains.txt

# the lane's netlist with chains 0 and 1 crossed in their middle
check-scan-bad:
	@tclsh tests/scan/break_chain.tcl $(CHECK_LANE)/$(CHECK_STAGE).v $(CHECK_LANE)/scan_chains.txt \
	  $(CHECK_BUILD)/bad_scan/rtu_lane.v
	$(call check_must_fail,scan_shift_bad,SCAN_SIMULATE="$(check_scan_simulate)" tclsh tests/scan/scan_shift.tcl rtu_lane \
	  $(CHECK_BUILD)/bad_scan/rtu_lane.v $(CHECK_LANE)/scan_chains.txt $(CHECK_BUILD)/bad_scan/run,bits wrong)

# four-state reset bench on the RTL
check-fourstate:
	@FOURSTATE_TIMEOUT=$(CHECK_TIMEOUT) FOURSTATE_SIMULATE="$(check_fourstate_simulate)" tests/fourstate/run.sh rtl $(CHECK_BUILD)/fourstate

# a copy of the RTL in which the leaf port's valid flop has lost its reset
check-fourstate-bad:
	@rm -rf $(CHECK_BUILD)/bad_reset && mkdir -p $(CHECK_BUILD)/bad_reset
	@cp -r rtl $(CHECK_BUILD)/bad_reset/rtl
	@patch -s -p1 -d $(CHECK_BUILD)/bad_reset < tests/cases/bad_reset/leaf_valid_reset.patch
	$(call check_must_fail,fourstate_bad,FOURSTATE_SIMULATE="$(check_fourstate_simulate)" tests/fourstate/run.sh \
	  $(CHECK_BUILD)/bad_reset/rtl $(CHECK_BUILD)/bad_reset/run,unknown control outputs)

# SLVT share of the lane alone, and of the top with its 16 lanes
check-vt:
	@tclsh scripts/check_vt_share.tcl -limit $(CHECK_SLVT_LIMIT) $(CHECK_LANE)/$(CHECK_STAGE).v
	@tclsh scripts/check_vt_share.tcl -limit $(CHECK_SLVT_LIMIT) $(CHECK_TOP)/$(CHECK_STAGE).v $(CHECK_LANE)/$(CHECK_STAGE).v:16

check-vt-bad:
	$(call check_must_fail,vt_share_bad,tclsh scripts/check_vt_share.tcl -limit $(CHECK_SLVT_LIMIT) tests/cases/bad_vt/netlist.v,FAIL vt share: SLVT)

# clock tree of each level, with propagated clocks
check-clocks: check-clocks-lane check-clocks-top

# Clocks of the routed stage are timed on its SS parasitics, and earlier ones on estimates.
check_clock_spef = $(if $(filter $(CHECK_FINAL),$(CHECK_STAGE)),$(call check_spef,$(1),SS))

# The router's log is kept whole, and the check's own lines are shown.
# $(call check_clocks_judge,LOG) after the run, with its exit status in status
check_clocks_judge = grep -e '^clock' -e '^PASS' -e '^FAIL' $(1); \
  if [ $$status -eq 0 ] && grep -q '^PASS' $(1); then exit 0; fi; \
  grep -q '^FAIL' $(1) || echo "FAIL clocks: the run ended with status $$status and no verdict, see $(1)"; exit 1

check-clocks-lane:
	@mkdir -p $(CHECK_BUILD)
	@echo "clocks: rtu_lane, log in $(CHECK_BUILD)/clocks_lane.log"
	@CLOCK_LEVEL=rtu_lane CLOCK_DESIGN=$(call check_database,$(CHECK_LANE)) CLOCK_SPEF=$(call check_clock_spef,$(CHECK_LANE)) \
	  timeout $(CHECK_TIMEOUT) $(check_layout) scripts/check_clocks.tcl > $(CHECK_BUILD)/clocks_lane.log 2>&1; \
	  status=$$?; $(call check_clocks_judge,$(CHECK_BUILD)/clocks_lane.log)

check-clocks-top:
	@mkdir -p $(CHECK_BUILD)
	@echo "clocks: urmston_rtu, log in $(CHECK_BUILD)/clocks_top.log"
	@CLOCK_LEVEL=urmston_rtu CLOCK_DESIGN=$(call check_database,$(CHECK_TOP)) CLOCK_SPEF=$(call check_clock_spef,$(CHECK_TOP)) \
	  CLOCK_BLOCK_LEFS=$(CHECK_LANE)/views/rtu_lane.lef CLOCK_BLOCK_LIBS=$(CHECK_LANE)/views/rtu_lane_SS.lib \
	  timeout $(CHECK_TIMEOUT) $(check_layout) scripts/check_clocks.tcl > $(CHECK_BUILD)/clocks_top.log 2>&1; \
	  status=$$?; $(call check_clocks_judge,$(CHECK_BUILD)/clocks_top.log)

# the placed lane, which has no tree yet
check-clocks-bad:
	$(call check_must_fail,clocks_bad,CLOCK_LEVEL=rtu_lane CLOCK_DESIGN=$(CHECK_LANE)/placed.odb $(check_layout) scripts/check_clocks.tcl,has no built tree)

# flat timing of the routed top with its 16 lanes, both modes at SS and FF
check-flat-timing:
	@FLAT_TIMING_TIMEOUT=$(CHECK_TIMEOUT) FLAT_TIMING_RUN="$(check_layout)" scripts/flat_timing.sh $(CHECK_TOP)/$(CHECK_FINAL).v $(CHECK_LANE)/$(CHECK_FINAL).v \
	  $(call check_spef,$(CHECK_TOP),SS) $(call check_spef,$(CHECK_LANE),SS) \
	  $(call check_spef,$(CHECK_TOP),FF) $(call check_spef,$(CHECK_LANE),FF) $(CHECK_BUILD)/flat_timing

# the lane's parasitics missing, and then the routed top's functional mode at SS under 200 ps of setup uncertainty
check-flat-timing-bad:
	$(call check_must_fail,flat_timing_bad,FLAT_TIMING_RUN="$(check_layout)" scripts/flat_timing.sh \
	  $(CHECK_TOP)/$(CHECK_STAGE).v $(CHECK_LANE)/$(CHECK_STAGE).v \
	  $(call check_spef,$(CHECK_TOP),SS) $(CHECK_BUILD)/bad_flat/rtu_lane_SS.spef \
	  $(call check_spef,$(CHECK_TOP),FF) $(CHECK_BUILD)/bad_flat/rtu_lane_FF.spef $(CHECK_BUILD)/bad_flat,cannot run: missing)
	$(call check_must_fail,flat_timing_uncertainty_bad,FLAT_CORNER=SS FLAT_MODE=func FLAT_SDC=tests/cases/bad_flat/func_uncertainty.sdc \
	  FLAT_TOP_NETLIST=$(CHECK_TOP)/$(CHECK_FINAL).v FLAT_LANE_NETLIST=$(CHECK_LANE)/$(CHECK_FINAL).v \
	  FLAT_TOP_SPEF=$(call check_spef,$(CHECK_TOP),SS) FLAT_LANE_SPEF=$(call check_spef,$(CHECK_LANE),SS) \
	  timeout $(CHECK_TIMEOUT) $(check_layout) scripts/flat_timing.tcl,FAIL flat timing func SS: setup WNS)
