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

The picture shows the placed top (run 002): the SRAM column in the west head,
lanes 00 to 07 in the north row, lanes 08 to 15 mirrored in the south row, and
the spine between them.

## Status

The design is **not signed off**. Both levels are placed at full size; clock
tree, routing and GDS are not built yet, so no whole sign-off run exists.
Figures below come from commit a98c5be unless the row names another run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty | 1.111 ns | lane +56.1 ps, top +74.1 ps WNS at placement (ideal clocks) | 002 |
| Hold at SS and FF | met | not run (no clock tree) | |
| Throughput while the pool holds rays | 8 box tests per cycle | 8.00 (raw 7.998) | 003 |
| Refill bound | last beat by cycle 10 | asserted in every bench run, held | bench |
| Lane cells | about 25,000 (ceiling 50,000) | 37,693 synthesized, 40,192 placed | 001, 002 |
| Top cells outside the lanes | about 19,000 (ceiling 38,000) | 19,197 synthesized, 30,095 placed | 002 |
| Lane utilization at the start | 58% | 58.3% | 002 |
| Outline | about 2:1 | 773.28 x 386.64 um (2.0) | 002 |
| Channels between lanes | at most 12 um | 4.32 um | 002 |
| SLVT share | at most 32% | lane 8.0%, top 12.4% | 002 |
| Static IR drop | top 2.0%, lane 1.0% | not run | |
| DRC and LVS | clean | not run | |

What is open is listed in `signoff/pending` and in the run records under
`runs/`.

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
the top, the lane's flow through placement with its checks, the equivalence
of the placed lane with its RTL, and `signoff run --early` on both levels.

Other targets:

    make bench        # the top-level testbench in Verilator
    make lane-flow    # lane: synthesis to placement, checks, views, equivalence
    make top-flow     # top: synthesis to placement and checks
    make cases        # regenerate tests/cases from the model
