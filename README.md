# Mullingar-IFMA

Mullingar-IFMA is the packed 52-bit integer multiply-accumulate unit of a server
core. Each op multiplies the low 52 bits of eight 64-bit elements of two 512-bit
sources, keeps the low or the high half of each 104-bit product and adds it to
the matching element of a third source, one op per cycle at 1.2 GHz in ASAP7
(SS, 0.63 V, 100 C). It is built as eight hardened lane tiles (`ifma_lane`, a
53x53 Booth array with a carry-save forwarding buffer each) under a top (`ifma`)
that holds the operand spine, the forwarding control and the AXI4-Lite
registers.

![Placed top: two rows of four tiles around the spine](runs/ifma/place.png)

The design is not signed off. The tile is routed, streamed to GDS and through a
full sign-off run that passes every check but the static IR drop on VDD. The top
is placed and has its clock trees, and its routing was under way when these
figures were taken. The tile's and the top's full sign-off is the next work, and
so is the tile's power grid along its pin edge.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| Throughput, power-virus run | 1 op per cycle | 1.000 | tile sign-off bench, lane-10, a248aa1 |
| Latency, operand port to result port | at most 11 cycles | 7 cycles, every op not held | same |
| Setup WNS / TNS, tile, sign-off | 0 | +5.6 / 0 ps at SS, both modes | lane-10, a248aa1 |
| Hold WNS, tile, sign-off | 0 | +7.3 ps at FF | lane-10, a248aa1 |
| Setup / hold, top | 0 | +0.2 ps setup and -9.1 ps hold on global routes, not signed off | top-05, 78a3169 |
| Static IR drop at 1.0 times power, tile | 0.6% per rail | VDD 1.23%, VSS under 0.5% (open) | lane-10, a248aa1 |
| Static IR drop at 1.25 times power, tile and top added | 3% per rail | not run | |
| Tile power, power-virus window | recorded | 18.2 mW | lane-10, a248aa1 |
| DRC, LVS, router violations, tile | none | 0, pass, 0 | lane-10, a248aa1 |
| Tile clock skew | 100 ps across the hierarchy | 58 ps within the tile; flat not run | lane-10, a248aa1 |
| Tile utilization at global placement | 52% within one point | 52.00% (58.5% routed) | lane-04, b6b5216 |
| Tile cells (planned 28,000) | at most 56,000 | 17,275 at `FWD_DEPTH` 12 | lane-02, 9d7b54f |
| Top's own cells (planned 15,000) | at most 30,000 | 12,071 | top-01, e149647 |
| SLVT share per level | at most 28% | 0% (no SLVT cell mapped) | own check on the tile's clock tree and the top's placement |
| Mutants, coverage | 85% and 70%, 90% | pass, pass | tile sign-off lane-10 and CI |

Each run is listed in `runs/runs.csv` with its commit, and the runs that decided
something have a short record under `runs/`.

## RTL freeze

The RTL is frozen at commit b36f2d7, the last change to `rtl/`. The freeze fixes
the outlines below, which the floorplans derive in the specification. From here
an RTL change needs a reason from a report, a review or a failing test, and is
listed with it in the run records.

| level | die (um) | die area (um2) | core (um) |
|---|---|---|---|
| `ifma_lane` | 77.544 x 77.220 | 5,988.0 | 75.384 x 75.060 |
| `ifma` | 350.676 x 191.970 | 67,319.3 | 350.136 x 191.430 |

## Tools

The project needs the `signoff` command (the sign-off checks, `signoff help`),
OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).
Nothing else is fetched.

## Building and testing

    make ci                    # the landing checks, about 12 minutes on 15 cores
    make place-ifma_lane       # tile: synthesis, floorplan, scan, placement
    make place-ifma            # top, on the placed tile's views
    make check-floorplan-ifma_lane check-floorplan-ifma
    make final-ifma_lane       # tile: clock tree, routing, fill, GDS
    make -j2 signoff           # both levels to GDS, sign-off and the own checks (hours)
    make checks                # own checks: SLVT, reset and scan simulations, flat timing, skew, IR

`make ci` checks the reference model against plain integer products, runs the
four-state reset simulation, runs the function sign-off (design rules, the
testbench, coverage and mutants) at both levels,
takes the tile through global placement with its design and floorplan checks,
synthesizes the top and runs the early sign-off of both levels. It ends with a
line `N passed, N failed`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, the reference model and the model's own check |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library (`flow/lib`) and each block's setup, floorplan and checks |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface specification and design review |
| `runs/` | run table, run records and layout pictures |
| `tests/` | the landing checks |
