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

The design is not signed off. It is synthesized and placed at both levels. Clock
trees, routing, GDS and the full sign-off runs are the next work.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| Throughput, power-virus run | 1 op per cycle | 1.000 | bench `test=power_virus`, b6b5216 |
| Latency, operand port to result port | at most 11 cycles | 7 cycles, every op not held | bench, b6b5216 |
| Setup WNS / TNS, slow corner, tile | 0 | 0.0 / 0.0 ps after placement, ideal clocks | lane-05, ae31623 |
| Setup WNS / TNS, slow corner, top | 0 | 0.0 / 0.0 ps after placement, ideal clocks | top-01, e149647 |
| Hold, fast corner | 0 | top -56 ps, not yet repaired | top-01, e149647 |
| Tile utilization at global placement | 52% within one point | 52.00% | lane-04, b6b5216 |
| Tile cells (planned 28,000) | at most 56,000 | 17,275 at `FWD_DEPTH` 12 | lane-02, 9d7b54f |
| Top's own cells (planned 15,000) | at most 30,000 | 12,071 | top-01, e149647 |
| Static IR drop at 1.25 times power-virus power | 3% per rail | not run | |
| SLVT share per level | at most 28% | 0% (no SLVT cell mapped) | lane-05, top-01 |
| Intra-domain skew across the hierarchy | at most 100 ps | not run | |
| Mutants caught | 26 of 30 and 14 of 20 | passed | CI, b6b5216 |

Each run is listed in `runs/runs.csv` with its commit, and the runs that decided
something have a short record under `runs/`.

## Tools

The project needs the `signoff` command (the sign-off checks, `signoff help`),
OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).
Nothing else is fetched.

## Building and testing

    make ci                    # the landing checks, about 10 minutes on 15 cores
    make place-ifma_lane       # tile: synthesis, floorplan, scan, placement
    make place-ifma            # top, on the placed tile's views
    make check-floorplan-ifma_lane check-floorplan-ifma

`make ci` checks the reference model against plain integer products, runs the
function sign-off (design rules, the testbench and its mutants) at both levels,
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
