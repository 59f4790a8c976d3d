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

The picture shows the placed top (run 002, commit a98c5be): the SRAM column in the west head,
lanes 00 to 07 in the north row, lanes 08 to 15 mirrored in the south row, and
the spine between them.

## Status

The design is **not signed off**. Both levels are built at full size from
synthesis to GDS by `make`; the lane's first whole sign-off run failed four
checks and the top's first run is not complete (records 005 and 006 in
`runs/`). The RTL is not frozen and the outline not fixed yet. Figures come
from the commit or run named in each row.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty | 1.111 ns | setup slack at sign-off: lane +17.9 ps, top +15.7 ps (lanes by their views; flat timing not run) | 005, 006 |
| Hold at SS and FF, 10 ps uncertainty | met | lane +10.2 ps, top +8.6 ps at sign-off, both modes | 005, 006 |
| Throughput while the pool holds rays | 8 box tests per cycle | 8.00 (raw 7.998; resolution 0.01) | 003 |
| Refill bound | last beat by cycle 10 | asserted in every testbench run, never fired | bench |
| Lane cells | about 25,000 (ceiling 50,000) | 37,693 synthesized, 43,025 routed (fill not counted) | 001, 005 |
| Top cells outside the lanes | about 19,000 (ceiling 38,000) | 19,197 synthesized, 32,584 routed | 002, 006 |
| Lane utilization at the start | 58% | 58.3% placed, 61.3% routed | 002, 005 |
| Outline | about 2:1 | 773.28 x 386.64 um (2.0) | 002 |
| Channels between lanes | at most 12 um | 4.32 um | 002 |
| SLVT share | at most 32% | lane 8.0%, top with lanes 8.2% of cells | 002 |
| Static IR drop | top 2.0%, lane 1.0% | lane 0.76%; top not measured yet | 005 |
| DRC and LVS | no class beyond a stock block's | lane clean; top LVS failed on a GDS being rewritten during the run, not rerun | 005, 006 |
| Coverage | 90% lines and branches | top 99.6% and 99.0% | 004 |
| Mutants | 85% of 30, 70% of 20 control | top 93% and 70%; lane 87% and 90% | 004, 005 |

Open items, each with its figure, stand in `signoff/pending`. Weaknesses
known from analysis: the lowest-lane-first grant can keep high-numbered lanes
waiting while the pool runs short (throughput is unaffected, a ray's latency
is not bounded), and the lane is about 1.5 times its cell estimate because
setup and the box tester run at full rate.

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

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` on
the top, the lane's flow through placement with its checks (including the
floorplan and scan check, and that check failing on broken inputs), the
equivalence of the placed lane with its RTL, and `signoff run --early` on
both levels. It takes about 40 minutes.

Other targets:

    make bench        # the top-level testbench in Verilator
    make lane-flow    # lane: synthesis to GDS, checks, views, equivalence
    make top-flow     # top: synthesis to GDS and checks
    make cases        # regenerate tests/cases from the model
    make checks       # own checks: scan shift, four-state reset, Vt share, clocks, flat timing
    make checks-bad   # each own check on a bad input, which it must fail
