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

## Release 1.0

The design is not signed off. Release 1.0 is the release run at commit ec95fc4:
a clean checkout beside the locked limits, with an empty build folder, built by
`make views-ifma_lane` and then `make -j2 signoff`. That make was stopped once in
the top's routing stage, when the buffers at the tiles' result outputs were added
(ec95fc4); the content-keyed stamps kept every stage before it, and routing ran
again. The tile signs off. The top fails on two layout faults of its routing
stage, found by that run and fixed in the flow since (713129c, not yet built), and
on six scan outputs.

`make handoff` built every view of both levels from the release databases (GDS,
LEF, Liberty at three corners, netlists, SPEF, SDC, IR maps). Its read-back check
(`make check-handoff`) passed on the databases of top-09 and lane-11 and was not
run on the release ones. The top's GDS carries the layout faults below.

| level | verdict | run |
|---|---|---|
| `ifma_lane` | SIGNOFF PASS, 27 checks | lane-13, decd76b |
| `ifma` | SIGNOFF FAIL, 22 checks pass; routing, LVS, DRC and output setup fail | top-11, ec95fc4 |

Closed at the top since top-09: hold (both modes, every corner), slew and
capacitance, port skew, both static IR drops (VDD 1.38%, VSS 1.54% against 1.8%),
and of the project's own checks the combined drop at 1.25 times (17.00 mV, 2.70%
of 0.63 V). Open, each in `signoff/pending` with its figure and cause:

* setup of 6 of the 593 outputs, all tile scan outputs, by up to 28.4 ps in the
  functional mode;
* routing and LVS. The routing stage extracted in its own session before its
  ECO, which dropped the router's patches (15,482 minimum-area violations on
  M2), and the floorplan moved the M9 supply pins onto the other net's straps
  (one VDD to VSS short). Both are fixed in 713129c, which has not been built.

Of the project's own checks on the release run, the SLVT share (0.00%), the
four-state reset simulation, the tile's scan shift simulation and the combined
drop pass. Flat timing fails at the slow corner (setup -69.9 ps on the scan
outputs) and at the fast one (hold -3.6 ps), and the flat skew reads 105.6 ps
against 100 ps on the late side at the slow corner (open). Both ran by hand after
the make, because the script had counted the new tile-output buffers as tiles
(fixed in 69315df). SCANTOP

## Targets and results

Figures come from the release run (lane-13 at decd76b, top-11 at ec95fc4) unless
stated.

| target | limit | measured | run |
|---|---|---|---|
| Throughput, power-virus run | 1 op per cycle | 1.000 | top-11 bench |
| Latency, operand port to result port | at most 11 cycles | 7 cycles, every op not held | same |
| Setup WNS / TNS, tile | 0 | +18.6 / 0 ps at SS, both modes | lane-13 |
| Hold WNS, tile | 0 | +2.6 ps at FF | lane-13 |
| Setup, top, reg to reg and inputs | 0 | passes | top-11 |
| Output setup, top | 0 | -28.4 ps on 6 tile scan outputs in the functional mode (open) | top-11 |
| Hold WNS, top | 0 | +5.8 ps at FF, +10.0 ps at SS, both modes | top-11 |
| Clock-pin slew at TT | 60 ps | tile 48.1 ps, top passes | lane-13, top-11 |
| Port-register skew | 41.65 ps | tile 26.0 ps, top passes | lane-13, top-11 |
| Slew and capacitance | 320 ps | pass at both levels | lane-13, top-11 |
| Static IR drop at 1.0 times power, tile | 0.6% per rail | VDD 0.475%, VSS 0.501% | lane-13 |
| Static IR drop at 1.0 times power, top | 1.8% per rail | VDD 1.376% (9.63 mV), VSS 1.541% (10.79 mV) | top-11 |
| Static IR drop at 1.25 times power, levels added | 3% per rail, of 0.7 V and of 0.63 V | 17.00 mV on VSS at u_lane0: 2.43% of 0.7 V, 2.70% of 0.63 V | own check on top-11 and lane-13 |
| Flat skew, top and tiles | 100 ps | 105.6 ps, slow corner, late side (open) | own check on top-11 and lane-13 |
| Flat timing, both netlists | 0 | func setup -69.9 ps at slow (scan outputs), hold -3.6 ps at fast (open) | own check on top-11 and lane-13 |
| Power, power-virus window, TT | recorded | tile 18.07 mW; top with eight tiles 169.7 mW | lane-13, top-11 |
| DRC, LVS, router violations | none | tile pass, pass, 0; top fail (12,945 V1 enclosure, 615 corner spacing on M2 and M3, 5 V1 spacing and one M9 width marker in the 144 windows drawn), fail (one VDD to VSS short, 11 wires missing from the GDS), 20,204 (open) | lane-13, top-11 |
| Hold buffers, routed | as few as the chains allow | tile 857 (2,824 in lane-11); 2,480 (5,027 in top-09) | lane-13, top-11 |
| Utilization | 52% within one point at global placement | tile 52.00% (56.0% routed) | lane-13 |
| Tile cells (planned 28,000) | at most 56,000 | 17,275 at `FWD_DEPTH` 12 | lane-13 |
| Top's own cells (planned 15,000) | at most 30,000 | 12,076 synthesized | top-11 |
| SLVT share per level | at most 28% | 0.00% at both levels | own check on lane-13 and top-11 |
| Mutants, coverage | 85% and 70%, 90% | top 100% and 95%, lines and branches 100% | top-11, CI |

Each run is listed in `runs/runs.csv` with its commit, and the runs that decided
something have a short record under `runs/`. `runs/signoff.csv` holds the figures
that the release run recorded at each level. The drop maps of both levels and the
worst drop per rail, with the worst clock buffer on its own line, are in `runs/ir/`,
made by `make ir-maps` from the release run's grid solves.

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
KLayout, and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). The IR
maps and layout pictures use NumPy, ImageMagick (`convert`) and xvfb; the long
bench uses jq and patch, which `.ci/run` installs from Debian when missing.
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
    make ir-maps IR_TILE_RUN=lane-13 IR_TILE_COMMIT=decd76b IR_TOP_RUN=top-11 IR_TOP_COMMIT=ec95fc4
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
