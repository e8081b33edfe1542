# Mullingar-IFMA

Mullingar-IFMA is the packed 52-bit integer multiply-accumulate unit of a server
core. Each op multiplies the low 52 bits of eight 64-bit elements of two 512-bit
sources, keeps the low or the high half of each 104-bit product and adds it to
the matching element of a third source, one op per cycle at 1.2 GHz in ASAP7
(SS, 0.63 V, 100 C). It is built as eight hardened lane tiles (`ifma_lane`, a
53x53 Booth array with a carry-save forwarding buffer each) under a top (`ifma`)
that holds the operand spine, the forwarding control and the AXI4-Lite
registers.

![Routed top: two rows of four tiles around the spine](runs/ifma/route.png)

The design is not signed off. Both levels were built from a clean checkout to
GDS by `make -j2 signoff` (release build, commit 3914a22, resumed at 6eed70f
for the top's timing ECO and final stage) and run through the whole sign-off.
The tile passes every check (SIGNOFF PASS, run lane-11). The top passes
placement, routing, LVS, DRC on the windows drawn, the grid, the bench,
coverage, mutants, gate-level simulation, equivalence, power and levels. It is
open on the setup of the scan outputs, hold on a few scan hops, slew on 53 pins,
the clock arrival of one port register and the VSS drop (run top-09). Each miss
is listed with its figure and cause in `signoff/pending`, and
`runs/ifma/04-first-signoff.rst` gives the causes and the next steps. Of the
project's own checks, flat timing fails on the same scan outputs and hops, and
the SLVT share, reset and scan simulations, flat skew and the combined drop
pass. The drop check was corrected after the release run and run again by hand
on its files.

## Targets and results

Figures come from the runs named, on the clean-checkout release build unless
stated. Top figures are from its second sign-off run (top-09, after the ECO).

| target | limit | measured | run |
|---|---|---|---|
| Throughput, power-virus run | 1 op per cycle | 1.000 | top-09 bench |
| Latency, operand port to result port | at most 11 cycles | 7 cycles, every op not held | same |
| Setup WNS / TNS, tile | 0 | +10.1 / 0 ps at SS, both modes | lane-11, 3914a22 |
| Hold WNS, tile | 0 | +6.8 ps at FF | lane-11 |
| Setup WNS, top, reg to reg and inputs | 0 | passes (worst miss is an output) | top-09, 6eed70f |
| Output setup, top | 0 | -104.1 ps, 69 scan outputs in the functional mode (open) | top-09 |
| Hold WNS, top | 0 | -15.7 ps SS, -8.4 ps FF, 4 to 13 scan hops (open) | top-09 |
| Clock-pin slew at TT | 60 ps | tile 47.5 ps, top passes | lane-11, top-09 |
| Port-register skew | 41.65 ps | tile 25.7 ps; top 50.3 ps on one register (open) | lane-11, top-09 |
| Slew | 320 ps | tile passes; top 53 pins up to 405 ps at SS (open) | lane-11, top-09 |
| Static IR drop at 1.0 times power, tile | 0.6% per rail | VDD 0.596%, VSS 0.506% | lane-11 |
| Static IR drop at 1.0 times power, top | 1.8% per rail | VDD passes, VSS 2.06% (open) | top-09 |
| Static IR drop at 1.25 times power, levels added | 3% per rail | 2.899% of the 0.7 V solve (VSS at u_lane0, 20.3 mV, which is 3.22% of 0.63 V) | own check on top-09 and lane-11 |
| Flat skew, top and tiles | 100 ps | 83.7 ps (slow, late side) | own check on top-09 and lane-11 |
| Flat timing, both netlists | 0 | func setup -85.9 ps (scan outputs), hold -8.9 ps (open); shift passes | own check on top-09 and lane-11 |
| Power, power-virus window, TT | recorded | tile 18.2 mW; top with eight tiles 169.5 mW | lane-11, top-09 |
| DRC, LVS, router violations | none | tile 0, pass, 0; top pass on 144 of 720 windows, pass, 0 | lane-11, top-09 |
| Utilization | 52% within one point at global placement | tile 52.00% (58.5% routed) | lane-11 |
| Tile cells (planned 28,000) | at most 56,000 | 17,275 at `FWD_DEPTH` 12 | lane-11 |
| Top's own cells (planned 15,000) | at most 30,000 | 12,076 synthesized | top-09 |
| SLVT share per level | at most 28% | 0.00% at both levels | own check on lane-11 and top-09 |
| Mutants, coverage | 85% and 70%, 90% | top 100% and 95%, lines and branches 100% | top-09, CI |

Each run is listed in `runs/runs.csv` with its commit, and the runs that decided
something have a short record under `runs/`. `runs/signoff.csv` holds the last
recorded sign-off figures of each level.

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

    make ci                    # the landing checks, 12 to 18 minutes on 15 cores
    make place-ifma_lane       # tile: synthesis, floorplan, scan, placement
    make final-ifma_lane       # tile: clock tree, routing, fill, GDS
    make views-ifma_lane       # tile: abstract and one timing view a corner, for the top
    make final-ifma            # top on the routed tile's views: placement, routing with its ECO, fill, GDS
    make check-floorplan-ifma_lane check-floorplan-ifma
    make -j2 signoff           # both levels to GDS, sign-off and the own checks (hours)
    make checks                # own checks: SLVT, reset and scan simulations, flat timing, skew, IR
    make ir-maps IR_TILE_RUN=lane-12 IR_TILE_COMMIT=... IR_TOP_RUN=top-10 IR_TOP_COMMIT=...
                               # drop maps and the worst-drop table under runs/ir/, from sign-off's solves
    make handoff               # views for chip integration under build/handoff/, after make signoff
    make test-op-count         # OP_COUNT read back over 2^21 results (about 20 s, also in make ci)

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
