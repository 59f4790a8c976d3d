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

The picture shows the routed top of commit 89c48ff with its M6 to M9 wiring:
the SRAM column in the west head, lanes 00 to 07 in the north row, lanes 08 to
15 mirrored in the south row, and the spine between them. Narrow port bands
along the north and south edges hold the buffers of the node fetch ports.

## Status

Figures come from `make -j 3 signoff` on a clean checkout of commit 89c48ff
(record 014), unless a row names another run. The RTL is frozen at commit
2df13c6, and the outline at 773.28 x 395.28 um with lanes of 82.944 x
162.000 um, as the locked limits now hold.

The lane `rtu_lane` is **signed off**: SIGNOFF PASS in that run, with its
outline goal in force. The top `urmston_rtu`, and so the design, is **not
signed off**. Its whole run in record 014 fails one check: the static drop,
8.95% on VDD and 8.63% on VSS against 2.0%, worst at the lanes' supply
terminals, now that each lane counts with the 10.5 mW of its own run. The
other 27 checks pass, among them routing, DRC, LVS, timing, levels and the
function checks. The throughput goal stands open under a 'tool:' row, because
the sign-off bench can count box tests only at the node ports (record 011).
Release 1.0 has not been cut, and `signoff run --release` has run at neither
level to its end.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | **SIGNOFF PASS** (27 checks, outline goal in force) | 014 |
| Sign-off, top | SIGNOFF PASS | **SIGNOFF FAIL**: 27 checks pass, the static drop fails, the throughput goal is open ('tool:' row) | 014 |
| Clock, SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty | 1.111 ns | setup slack at sign-off: lane +13.7 ps, top +31.3 ps (lanes by their views); flat +25.1 ps | 014 |
| Hold at SS and FF, 10 ps uncertainty | met | lane +9.7 ps, top +7.8 ps at sign-off, both modes; flat +9.1 ps | 014 |
| Throughput while rays wait in the pool | 8 box tests per cycle | 8.000000 at the testers (own run); 7.9968 at the node ports, the sign-off bench's figure (open, 'tool:' row) | 011, 014 |
| Power at the workload, TT | reported | 202.3 mW for the block with its 16 lanes (SRAMs on typical-only views, an estimate) | 014 |
| Refill bound | last beat by cycle 10 | asserted in every testbench and gate-level run, never fired | 014 |
| Lane cells | about 25,000 (ceiling 50,000) | 37,831 synthesized, 43,201 routed (fill not counted) | 014 |
| Top cells outside the lanes | about 19,000 (ceiling 38,000) | 19,135 synthesized, 35,949 routed | 014 |
| Lane utilization at the start | 58% | 58.3% placed, 61.5% routed | 002, 014 |
| Outline | top at most 305,663 um2, lane at most 13,437 um2 | 773.28 x 395.28 um (305,661 um2, 1.96:1); lane 82.944 x 162.000 um (13,436.9 um2) | 014 |
| Channels between lanes | at most 12 um | 4.32 um | 002 |
| SLVT share | at most 32% | lane 7.8%, top with lanes 8.7% of cells | 014 |
| Static IR drop | top 2.0%, lane 1.0% | lane 0.54%; top **over its limit**: the drop check of run 014 fails at 8.95% on VDD and 8.63% on VSS, worst at the lanes; 1.34% on both rails in run 010, which counted no lane power | 014 |
| DRC and LVS | no class beyond a stock block's | DRC and LVS checks pass at both levels | 014 |
| Coverage | 90% lines and branches | lane 99.8% and 99.2%, top 99.6% and 99.0% | 014 |
| Mutants | 85% of 30, 70% of 20 control | lane 86.7% and 90%, top 93.3% and 70% at sign-off; top 100% and 75% on the bench of 8df759a, whose tests kill or argue every survivor | 014, 013 |
| Own checks on the routed data | pass, and fail on a bad input | scan shift (4 and 11 chains), four-state reset, Vt share, clocks, flat timing in both modes at SS and FF, throughput at the testers: all pass and fail as they must | 014 |
| Hand-off constraints | stand alone, same slack | 0.00 ps from the project's constraints at both levels, both modes, SS and FF | 012, on the layout of 014 |

The lane's figures and the own checks come from the layouts that `make
signoff` built at commit 89c48ff, which equal those of commits ba91017 and
8f15dff. Later commits add tests, the hand-off targets, the derived feed
points and documents; they do not change the layout. The top's mutant figures on
the later bench come from its function checks at commit 8df759a, which CI
runs.

Open items, each with its figure, stand in `signoff/pending`. Weaknesses
known from analysis: the lowest-lane-first grant can keep high-numbered lanes
waiting while the pool runs short (throughput is unaffected, a ray's latency
is not bounded), the lane is about 1.5 times its cell estimate because setup
and the box tester run at full rate, five surviving mutants of the sign-off
draws are equivalent only by argument (the command's prover was stopped by
memory, record 013), and the lane's stack mutant on the walk tmin is caught by
the bench's watchdog only after the command's CPU limit, as a hang.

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
printed when the step fails. A rehearsal from a clean clone of commit 7c2a3cb,
with an empty HOME and beside a sign-off run of the top, took 14 minutes
(819 s), which the sign-off group sets.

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
    make throughput   # the workload with box tests counted at the lanes' testers, held to eight a cycle
    make picture      # the layout pictures of the placed and the routed top

`make -j 3 signoff` runs the top's flow beside the lane's sign-off and the own
checks as soon as both flows are done, and logs each step's wall time in
`build/signoff/steps.log`. With `SIGNOFF_RECORD=--record` it renews
`runs/signoff.csv`. From a clean checkout it takes about four hours on a
machine of 15 cores and 47 GB (record 014).
