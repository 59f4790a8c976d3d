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

The picture shows the routed top of the release run (record 018), whose
layout is that of commit e58edd6 (record 016), with its M6 to M9 wiring: the SRAM column in the west head, lanes 00 to 07 in the north row, lanes 08 to
15 mirrored in the south row, and the spine between them. Narrow port bands
along the north and south edges hold the buffers of the node fetch ports.

## Status

**Release 1.1 is in progress and not signed off.** It adds performance
counters that measure the box-test rate inside the block, so that the
throughput goal no longer rests on a count at the node ports (specification,
section Performance counters; record 019). At this commit the testbench's
workload reads 8.000000 box tests per cycle from the counters over 5,033
counted cycles, and all 12 testbench runs and the own throughput run pass.
Both levels were built and signed off once in a scratch folder from commit
9f4563a (record 019), with these items open:

* the lane's DRC shows one V0.M1.AUX.3 marker at a router pin access, which
  the top shows again in each lane that its windows draw,
* the counters' window is 5,033 cycles, 30 fewer than record 011's, because
  the enable needs up to 14 pclk cycles to cross,
* the static drop still uses the feed model with both rails at every bump
  site; an interleaved bump map, one rail a site, gave 2.54% on VSS at the
  north leaf writer SRAM with M9 pairs at 43.632 um, against 2.0%, and is not
  merged,
* the CI time: 545 s at 561fc7d, against 2,564 s at 14c564a, which varies
  with the memory left for the mutant check's prover (section Building and
  testing); CI's arrangement is unchanged,
* the new testbench checks were seen to fail on injected faults outside the
  repository, except that the counters keeping their values through a pclk
  reset was not shown failing, a clk-side enable surviving a clk reset is
  caught only by the counters' unit bench, and the counter stop at the top
  value is tested only at small widths in that unit bench,
* the scan chain figures of the specification and the integration notes
  predate the lane's new flop, and `make signoff`, `make release` and the
  hand-off views have not run on the new design.

The rest of this section describes **Release 1.0**, built from commit e58edd6.
Figures come from `make -j 3 signoff` on a clean checkout of commit e58edd6
(record 016), unless a row names another run. The RTL is frozen at commit
2df13c6, and the outline at 773.28 x 395.28 um with lanes of 82.944 x
162.000 um, as the locked limits hold.

The lane `rtu_lane` is **signed off**: SIGNOFF PASS in that run, with its
outline goal in force. The top `urmston_rtu` ends **SIGNOFF OPEN**: all 28 of
its judged checks pass, the static drop among them (1.26% on VDD and 1.47% on
VSS against 2.0%, with each lane at the power of its own run, after the top's
grid was rebuilt for the lanes' current in record 015), and the one open item
is the throughput goal under a 'tool:' row, because the sign-off bench can
count box tests only at the node ports (7.9968) while the own run counts
8.000000 at the testers (record 011). Only SIGNOFF PASS is signed off, so the
top, and with it the design, is not.

**Release 1.0** is cut at commit e58edd6, the commit of that `make signoff`
run, with this one open item. `make release` then ran from a clean checkout of
commit 14c564a, which differs from e58edd6 only by that target, this README,
the documents and the records, and rebuilt the same layouts (record 018). Under the release bars of `signoff run
--release` the lane gives **SIGNOFF PASS** (28 checks), and the top gives
**SIGNOFF FAIL** with 29 checks passing and the throughput goal failing, since
those bars count its 'tool:' row as failed; so `make release` exits with an
error while that row stands. The release run found nothing that the ordinary
run had not. The hand-off views (`make handoff`) come from the release run's
databases, and a fresh timing session on each delivered netlist, SPEF and
stand-alone SDC gives the project's slack to 0.00 ps.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | **SIGNOFF PASS** (27 checks, outline goal in force) | 016 |
| Sign-off, top | SIGNOFF PASS | **SIGNOFF OPEN**: 28 checks pass; the throughput goal is open under a 'tool:' row | 016 |
| Release bars, both levels | SIGNOFF PASS | lane **SIGNOFF PASS** (28 checks); top **SIGNOFF FAIL**: 29 checks pass, the throughput goal's 'tool:' row fails | 018 |
| Clock, SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty | 1.111 ns | setup slack at sign-off: lane +13.7 ps, top +30.5 ps (lanes by their views); flat +25.1 ps | 016 |
| Hold at SS and FF, 10 ps uncertainty | met | lane +9.7 ps, top +9.2 ps at sign-off, both modes; flat +9.5 ps | 016 |
| Throughput while rays wait in the pool | 8 box tests per cycle | 8.000000 at the testers (own run); 7.9968 at the node ports, the sign-off bench's figure (open, 'tool:' row) | 011, 016 |
| Power at the workload, TT | reported | 202.2 mW for the block with its 16 lanes (SRAMs on typical-only views, an estimate); 10.46 mW a lane | 016 |
| Refill bound | last beat by cycle 10 | asserted in every testbench and gate-level run, never fired | 016 |
| Lane cells | about 25,000 (ceiling 50,000) | 37,831 synthesized, 43,201 routed (fill not counted) | 016 |
| Top cells outside the lanes | about 19,000 (ceiling 38,000) | 19,135 synthesized, 35,071 routed | 016 |
| Lane utilization at the start | 58% | 58.3% placed, 61.5% routed | 002, 016 |
| Outline | top at most 305,663 um2, lane at most 13,437 um2 | 773.28 x 395.28 um (305,662 um2, 1.96:1); lane 82.944 x 162.000 um (13,436.9 um2) | 016 |
| Channels between lanes | at most 12 um | 4.32 um | 002 |
| SLVT share | at most 32% | lane 7.8%, top with lanes 8.5% of cells | 016 |
| Static IR drop | top 2.0%, lane 1.0% | lane 0.54% on VDD, 0.52% on VSS; top 1.26% on VDD and 1.47% on VSS, worst at the north lanes, with each lane at the 10.46 mW of its own run | 016 |
| DRC and LVS | no class beyond a stock block's | DRC and LVS checks pass at both levels (top: 0 violations, 216,705 markers in 17 rules that stock blocks break too) | 016 |
| Coverage | 90% lines and branches | lane 99.8% and 99.2%, top 99.6% and 99.0% | 016 |
| Mutants | 85% of 30, 70% of 20 control | lane 100% and 90%, top 100% and 75%; every survivor argued equivalent (record 013) | 016 |
| Own checks on the routed data | pass, and fail on a bad input | scan shift (4 and 11 chains), four-state reset, Vt share, clocks, flat timing in both modes at SS and FF, throughput at the testers: all pass and fail as they must | 016 |
| Hand-off constraints | stand alone, same slack | 0.00 ps from the project's constraints at both levels, both modes, SS and FF; within 4.9 ps of sign-off's setup slack and 0.3 ps of its hold slack | 016 |

Open items, each with its figure, stand in `signoff/pending`. Weaknesses
known from analysis: the lowest-lane-first grant can keep high-numbered lanes
waiting while the pool runs short (throughput is unaffected, a ray's latency
is not bounded), the lane is about 1.5 times its cell estimate because setup
and the box tester run at full rate, seven surviving mutants of the sign-off
draws (five of the top's, two of the lane's) are equivalent only by argument
(the command's prover was stopped by memory at the top, record 013, and again
in the release run with the machine to itself, record 018; the equivalence
checker gave no answer on one of them in 900 s), the sign-off command's RTL
check of the lane rests 432 of its 34,952 compare points on random cycles (the
flow's own proof of the placed lane leaves none out, record 018), the
lane's stack mutant on the walk tmin is caught by the bench's watchdog only
after the command's CPU limit, as a hang, and the static drop's feed model
puts both rails' bumps at every grid site, 3 um apart, which 16 um pads
cannot do: with the rails' bumps interleaved, the leaf writer's SRAMs see up
to 2.75% (record 015).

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
points against its grid, `signoff run --only lock,design,bench,coverage,mutants` on
the top, the lane's flow through placement with its checks (including the
floorplan and scan check, and that check failing on broken inputs), the
equivalence of the placed lane with its RTL, and `signoff run --early` on
both levels. The steps run in three groups side by side, with their threads
fixed so that together they take 14 cores: sign-off at 4 jobs, the layout at
8 threads, and the short tests at 2 (`CI_SIGNOFF_CORES`, `CI_FLOW_THREADS` and
`CI_TEST_JOBS` change the split). Each step's log is kept in `build/ci/` and
printed when the step fails. A rehearsal of `.ci/run` from a clean clone of
commit 561fc7d, with an empty HOME, took 9 minutes (545 s), which the sign-off
group sets (bench 109 s, coverage 143 s, mutants 541 s). One rehearsal at
commit 14c564a took 43 minutes (2,564 s), with no change to what CI runs
since commit aacea49 (852 s). The mutant check's equivalence prover, a single
process that grows past 30 GB, is the one step whose time depends on the
machine's free memory: when the kernel stops it, the check judges the
survivors without proofs and CI takes about 9 minutes, and when it is left to
run, CI can take about 40 minutes. That explanation rests on the logs of
later runs, not on the 14c564a run, whose step logs were not kept.

Other targets:

    make bench        # the top-level testbench in Verilator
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
    make throughput   # the workload with box tests counted at the lanes' testers, held to eight a cycle
    make picture      # the layout pictures of the placed and the routed top

`make -j 3 signoff` runs the top's flow beside the lane's sign-off and the own
checks as soon as both flows are done, and logs each step's wall time in
`build/signoff/steps.log`. With `SIGNOFF_RECORD=--record` it renews
`runs/signoff.csv`. From a clean checkout it took 3 hours 23 minutes on a
machine of 15 cores and 47 GB (record 016). `make release` runs both flows,
then the lane's and the top's release runs one after the other, at 14 jobs
each (`SIGNOFF_RELEASE_CORES`); from a clean checkout it took 4 hours 10
minutes on the same machine (record 018).
