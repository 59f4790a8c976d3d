# Urmston-RTU

Urmston-RTU is the ray traversal unit of one GPU shader core. It walks a
four-wide compressed bounding-volume hierarchy: rays enter a 512-entry pool on
the west edge, 16 traversal lanes test child boxes against them with
directed-rounding plane arithmetic, and the leaf records leave through a
512-entry leaf buffer on the west edge. The block is built in ASAP7 for
900 MHz (1.111 ns) at the SS corner, as two levels: the lane `rtu_lane`,
hardened once and placed 16 times, and the top `urmston_rtu` with the spine
logic and four SRAM macros.

![Placed top level](doc/figures/urmston_rtu_placed.png)

The picture shows the placed top (commit ba91017): the SRAM column in the west head,
lanes 00 to 07 in the north row, lanes 08 to 15 mirrored in the south row, and
the spine between them. Narrow port bands along the north and south edges hold
the buffers of the node fetch ports.

## Status

The lane `rtu_lane` is **signed off** (SIGNOFF PASS, record 007). The top
`urmston_rtu`, and so the design, is **not signed off**: its whole run on the
current layout passed every check but the static drop, which is 5.03% against
the top's 2.0%, and its levels and record checks are still open (record 008).
Both levels are built at full size from synthesis to GDS by `make`. The
RTL is frozen at commit 2df13c6, and the outline is fixed at 773.28 x 395.28 um (305,662 um2) with
lanes of 82.944 x 162.000 um. Figures come from the run named in each row.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | **SIGNOFF PASS** (26 checks) | 007 |
| Sign-off, top | SIGNOFF PASS | FAIL: static drop over its limit (now fixed in the flow, record 010); levels and record open | 008 |
| Clock, SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty | 1.111 ns | setup slack at sign-off: lane +13.7 ps, top +36.6 ps (lanes by their views); flat +25.1 ps | 007, 008, 009 |
| Hold at SS and FF, 10 ps uncertainty | met | lane +9.7 ps, top +9.5 ps at sign-off, both modes; flat +9.9 ps | 007, 008, 009 |
| Throughput while the pool holds rays | 8 box tests per cycle | 8.00 (raw 7.998; resolution 0.01) | 003 |
| Refill bound | last beat by cycle 10 | asserted in every testbench and gate-level run, never fired | 007, 008 |
| Lane cells | about 25,000 (ceiling 50,000) | 37,831 synthesized, 43,201 routed (fill not counted) | 007 |
| Top cells outside the lanes | about 19,000 (ceiling 38,000) | 19,135 synthesized, 34,924 routed | 008 |
| Lane utilization at the start | 58% | 58.3% placed, 61.5% routed | 002, 007 |
| Outline | about 2:1 | 773.28 x 395.28 um (1.96), fixed at RTL freeze | 008 |
| Channels between lanes | at most 12 um | 4.32 um | 002 |
| SLVT share | at most 32% | lane 7.8%, top with lanes 8.5% of cells | 009 |
| Static IR drop | top 2.0%, lane 1.0% | lane 0.54%; **top 5.03% (VDD), 4.77% (VSS), open**; with the memory grid and stripe changes committed since, a layout built by make passes at 1.34% on both rails (drop check alone) | 007, 008, 010 |
| DRC and LVS | no class beyond a stock block's | clean at both levels | 007, 008 |
| Coverage | 90% lines and branches | lane 99.8% and 99.2%, top 99.6% and 99.0% | 007, 008 |
| Mutants | 85% of 30, 70% of 20 control | lane 86.7% and 90%, top 96.7% and 70% | 007, 008 |
| Own checks on the routed data | pass, and fail on a bad input | scan shift, four-state reset, Vt share, clocks, flat timing all pass and fail as they must | 009 |

The figures come from the layouts built at commit ba91017 and the sign-off
runs of records 007 and 008. The top's memory grid and M5 stripe offset were
then changed against its static drop. Only the drop was measured on that
layout (record 010), so the top's other figures still come from ba91017, and
a whole run on the committed flow is the next step. `make
signoff` has not been run end to end from a clean checkout; its steps ran one
by one for records 007 to 009.

Open items, each with its figure, stand in `signoff/pending`. Weaknesses
known from analysis: the lowest-lane-first grant can keep high-numbered lanes
waiting while the pool runs short (throughput is unaffected, a ray's latency
is not bounded), the lane is about 1.5 times its cell estimate because setup
and the box tester run at full rate, and surviving mutants of the latest
draws (records 007 and 008) have no targeted test yet.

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
printed when the step fails. With the machine busy with other runs it took
19 minutes (1,120 s), which the sign-off group sets.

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
    make signoff      # every level to GDS, the whole sign-off of each, then the own checks on the routed data
    make picture      # the layout picture above, from the placed top
