# Urmston-RTU

Urmston-RTU is the ray traversal unit of one GPU shader core. It walks a
four-wide compressed bounding-volume hierarchy: rays enter a 512-entry pool on
the west edge, 16 traversal lanes test child boxes against them with
directed-rounding plane arithmetic, and the leaf records leave through a
512-entry leaf buffer on the west edge. The block is built in ASAP7 for
900 MHz (1.111 ns) at the SS corner, as two levels: the lane `rtu_lane`,
hardened once and placed 16 times, and the top `urmston_rtu` with the spine
logic and four SRAM macros.

![Routed top level](doc/figures/urmston_rtu_routed.png)

The picture shows the routed top of `make signoff` at commit f8986ce (record
024), with its M6 to M9 wiring: the SRAM column in the west head, lanes 00 to
07 in the north row, lanes 08 to 15 mirrored in the south row, and the spine
between them. Narrow port bands along the north and south edges hold the
buffers of the node fetch ports, and the memory grid's M8 pairs lie over the
SRAM column.

## Status

The refill arbiter now grants round the lanes, from the lane after the last
one served, instead of from the lowest-numbered lane (specification, section
Refill arbiter and send register). With rays of equal length, the lanes
filled first free their slots faster than the refill path carries, and the
old order left the testers of high lanes idle: 7.994126 box tests a cycle on
the testbench's new `equal` workload. It now reads 8.000000, as does the
workload of mixed lengths (record 024). The ray order within a cycle, the
one-cycle arbiter loop and the refill bound are unchanged. Nothing else in
the function changed since Release 1.1.

`make -j 3 signoff SIGNOFF_RECORD=--record` ran on a clean checkout of commit
**f8986ce** (record 024): **SIGNOFF PASS at both levels**, the lane with 27
checks and the top with 29, and every own check on the routed data passing
and failing as it must on its bad input, in 2 hours 22 minutes. Figures
below come from that run unless a row names another. Later commits change
only documents, `runs/` and a help line of the Makefile. The outline is unchanged at 773.28 x 395.28 um
with lanes of 82.944 x 162.000 um, as the locked limits hold.
`make handoff handoff-timing` built the hand-off views from that run's
databases and gave the project's slack to 0.00 ps at both levels, both
modes, SS and FF. The release bars (`make release`) have not run on this
design; they last passed on Release 1.1 (record 023), whose RTL had the old
grant order. `signoff/pending` holds no row for either level.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | **SIGNOFF PASS** (27 checks, outline goal in force) | 024 |
| Sign-off, top | SIGNOFF PASS | **SIGNOFF PASS** (29 checks, the throughput goal among them) | 024 |
| Release bars, both levels | SIGNOFF PASS | not run on this design; **SIGNOFF PASS** at both levels on Release 1.1's design (old grant order), lane 28 checks, top 30 | 023 |
| Clock, SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty | 1.111 ns | setup slack at sign-off: lane +22.9 ps, top +46.2 ps (lanes by their views); flat +26.7 ps | 024 |
| Hold at SS and FF, 10 ps uncertainty | met | lane +5.8 ps, top +8.7 ps at sign-off, both modes; flat +9.0 ps | 024 |
| Throughput while rays wait in the pool | 8 box tests per cycle | 8.000000 from the block's counters on the workload of mixed lengths (81,136 over 5,071 counted cycles) and on rays of equal length (34,016 over 2,126); the own run's tester probe equals the counters exactly in both | 024 |
| Power at the workload, TT | reported | 197.9 mW for the block with its 16 lanes (SRAMs on typical-only views, an estimate); 10.19 mW a lane | 024 |
| Refill bound | last beat by cycle 10 | asserted in every testbench and gate-level run, never fired | 024 |
| Lane cells | about 25,000 (ceiling 50,000) | 37,665 synthesized, 42,844 routed (fill not counted) | 024 |
| Top cells outside the lanes | about 19,000 (ceiling 38,000) | 21,155 synthesized, 36,552 routed | 024 |
| Lane utilization at the start | 58% | 58.3% placed (run 002), 61.3% routed | 002, 024 |
| Outline | top at most 305,663 um2, lane at most 13,437 um2 | 773.28 x 395.28 um (305,662 um2, 1.96:1); lane 82.944 x 162.000 um (13,436.9 um2) | 024 |
| Channels between lanes | at most 12 um | 4.32 um | 002 |
| SLVT share | at most 32% | lane 9.6%, top with lanes 10.2% of cells | 024 |
| Static IR drop | top 2.0%, lane 1.0% | lane 0.62%; top 1.63% on VDD and 1.81% on VSS, worst at the north lanes, with each rail fed from a bump map of one rail a site and each lane at the power of its own run | 024 |
| DRC and LVS | no class beyond a stock block's | DRC and LVS checks pass at both levels (top: 225,520 markers in 15 rules that stock blocks break too, none judged; the check draws a fifth of the top's windows) | 024 |
| Coverage | 90% lines and branches | lane 99.8% and 99.2%, top 99.6% and 99.0% | 024 |
| Mutants | 85% of 30, 70% of 20 control | lane 100% and 90%, top 100% and 75%; the same seven survivors as record 013, none in the new logic | 024 |
| Own checks on the routed data | pass, and fail on a bad input | scan shift (4 and 11 chains), four-state reset, Vt share, clocks, flat timing in both modes at SS and FF, throughput at the testers: all pass and fail as they must | 024 |
| Hand-off constraints | stand alone, same slack | 0.00 ps from the project's constraints at both levels, both modes, SS and FF, on views built by `make handoff handoff-timing` from the databases of run 024 | 024 |

Open items, each with its figure, stand in `signoff/pending`, which is empty
at this commit. Weaknesses known from analysis or from the runs:

* The rate of eight box tests a cycle is measured on the testbench's two
  sustained workloads, not proven for every scene. Freed slots that come
  faster than one a cycle for longer than a lane's other slots cover would
  idle testers under any grant order.
* The refill bench reads the staging window's count of staged rays inside
  the block, because the specification does not give it cycle by cycle
  (review row A9).
* The lane is about 1.5 times its cell estimate because setup and the box
  tester run at full rate.
* Surviving mutants of the sign-off draws are equivalent only by argument
  (record 013 for the lane's two, which record 024 drew again; five of the
  top's, the same places as there). The command's prover for survivors was
  stopped by memory at the top in records 013, 018 and 024.
* The sign-off command's RTL check of the lane rests 434 of its 34,956
  compare points on random cycles (the flow's own proof of the placed lane
  leaves none out).
* The lane's stack mutant on the walk tmin is caught by the bench's watchdog
  only after the command's CPU limit, as a hang.
* The DRC check draws 36 of the lane's 153 windows and 624 of the top's
  3,120. Three draws of the lane passed (record 021). The top's layout of
  record 024 had one draw, the sign-off run's; the layout before it passed
  three (record 023). How far the draws overlap was not worked out, and
  windows outside them were not checked.
* The lane's hold slack fell from +10.1 ps to +5.8 ps with signals routed from
  M2 up (record 021).
* The top's global route ends 15 gcell edges over the adjusted capacity (19
  before repair, record 024); as in records 016 and 020, detailed routing ends
  with no violation, but the count is not 0.
* The clk reset's own term in the full start's started state is masked by
  the enable's reset, so its mutant can only survive, as an equivalent one.
  The other test gaps of the counters that record 021 listed are closed
  (record 023): the counts cleared by a pclk reset fail the testbench's APB
  reset run, a clk-side enable surviving a clk reset fails the counters' and
  the APB crossing's unit benches, the stop at the top value is tested at the
  top's widths, and `lanes_full` ignoring lane 0 fails the refill path bench.
* The drop before the grid change was judged by the check only with the
  lanes at 0 mW (2.78% on VDD); with the lanes' power it was estimated by the
  router's solver alone (record 020).

**Release 1.1** was signed off at commit c0271e1 (`make signoff`, record
022) and passed the release bars from a clean checkout of c1f57ad with the
same design inputs (`make release`, record 023). It added performance
counters that measure the box-test rate inside the block (records 019 and
021), fed the top's static drop from a bump map that pads can have, with the
top's grid strengthened over the SRAMs (record 020), and routed the lane's
signals from M2 up (record 021).

**Release 1.0** is built from commit e58edd6 (`make signoff`, record 016):
lane SIGNOFF PASS, top SIGNOFF OPEN on the throughput goal alone, whose
sign-off bench could count box tests only at the node ports (7.9968 against
8.000000 at the testers). `make release` from commit 14c564a (record 018)
gave the lane SIGNOFF PASS and the top SIGNOFF FAIL on that row. Release 1.1
changes: the performance counters and their APB registers (0x010 to 0x024)
with the lane's `box_busy` output, the full start of the counters, the
interleaved bump map and the memory grid's M8 pairs with the M9 pairs moved
3.2 um west, the lane's signals from M2 up, and the testbench's throughput
figure read from the counters.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, review table |
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/models/` holds simulation models of the SRAMs and the clock-gate cell |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench |
| `tests/` | model tests, unit benches, generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by stage, and the make include that drives them |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and records |

## Building and testing

You need the installed tools that `tools/README.rst` lists, Verilator, Python
3.11, and the sign-off command `signoff`, which is the project's sign-off.

The test command, which CI runs on every landing:

    make ci

It runs the model's tests, the throughput run, the check of the top's bump feed
points against its grid, the unit benches (`make unit-benches`: arithmetic
units, lane, refill path and the top's units), `signoff run --only lock,design,bench,coverage,mutants` on
the top, the lane's flow through placement with its checks (including the
floorplan and scan check, and that check failing on broken inputs), the
equivalence of the placed lane with its RTL, and `signoff run --early` on
both levels. The steps run in three groups side by side, with their threads
fixed so that together they take 14 cores: sign-off at 4 jobs, the layout at
8 threads, and the short tests at 2 (`CI_SIGNOFF_CORES`, `CI_FLOW_THREADS` and
`CI_TEST_JOBS` change the split). Each step's log is kept in `build/ci/` and
printed when the step fails. A rehearsal of `.ci/run` from a clean clone of
commit 561fc7d, with an empty HOME, took 9 minutes (545 s), which the sign-off
group sets (bench 109 s, coverage 143 s, mutants 541 s), and CI on the landing
of commit 7687864 took 22 minutes (1,312 s). A rehearsal of commit 45fd3d9 the
same way took 21 minutes (1,281 s): there the prover ran on the top's five
surviving mutants, decided none of them, and set the time (mutants 1,277 s,
bench 100 s, coverage 131 s; the other groups ended within 205 s). With the
unit benches added, a rehearsal of commit a6cec59 took 22 minutes (1,334 s),
again set by the mutant check with its prover running (1,332 s; the unit
benches 173 s, the short-test group done within 340 s). A rehearsal of commit f8986ce, with the `equal`
run and the new refill bench, took 16 minutes (974 s), run beside the top's
sign-off of record 024: its prover was stopped by memory and the mutant
check set the time (971 s; unit benches 656 s and the early checks 708 s on
the shared machine). One rehearsal at
commit 14c564a took 43 minutes (2,564 s), with no change to what CI runs
since commit aacea49 (852 s). The mutant check's equivalence prover, a single
process that grows past 30 GB, is the one step whose time depends on the
machine's free memory: when the kernel stops it, the check judges the
survivors without proofs and CI takes about 9 minutes, and when it is left to
run, CI can take about 40 minutes. That explanation rests on the logs of
later runs, not on the 14c564a run, whose step logs were not kept.

Other targets:

    make bench        # the top-level testbench in Verilator
    make unit-benches # the arithmetic unit, lane, refill path and top unit testbenches
    make lane-flow    # lane: synthesis to GDS, checks, views, equivalence
    make top-flow     # top: synthesis to GDS, checks and views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC)
    make cases        # regenerate tests/cases from the model
    make feeds        # the top's bump feed points for the static drop, from its grid settings
    make checks       # own checks: scan shift, four-state reset, Vt share, clocks, flat timing
    make checks-bad   # each own check on a bad input, which it must fail
    make handoff      # hand-off views of both levels with their manifests, in build/handoff
    make handoff-timing  # hand-off SDC timed against the project's constraints, within 3 ps
    make handoff-timing-bad  # that check and the supply pin check on bad inputs
    make -j 3 signoff # every level to GDS, the whole sign-off of each, and the own checks on the routed data
    make release      # every level to GDS, then signoff run --release on the lane and on the top
    make throughput   # both sustained workloads with box tests counted at the lanes' testers, held to eight a cycle
    make picture      # the layout pictures of the placed and the routed top

`make -j 3 signoff` runs the top's flow beside the lane's sign-off and the own
checks as soon as both flows are done, and logs each step's wall time in
`build/signoff/steps.log`. With `SIGNOFF_RECORD=--record` it renews
`runs/signoff.csv`. From a clean checkout it took 2 hours 22 minutes on a
machine of 15 cores and 47 GB (record 024, the last 21 minutes beside a CI
rehearsal; 1 hour 54 minutes in record 022). `make release` runs both flows,
then the lane's and the top's release runs one after the other, at 14 jobs
each (`SIGNOFF_RELEASE_CORES`); from a clean checkout it took 2 hours 47
minutes on the same machine (record 023; 4 hours 10 minutes in record 018).
