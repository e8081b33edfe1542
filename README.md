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

## State

The design at commit 523bcb5 signs off at both levels in one clean build (runs
lane-21 and top-18): SIGNOFF PASS for the tile (27 checks) and for the top (29
checks), and every own check passes. Both sign-off modes time every register,
gated or not: the `shift` mode leaves `scan_en` free, so its paths from the port
to every scan flop, clock gate and `scan_out` gate are timed against the
tester's 3,000 ps. The figures below come from that build.

| level | verdict | run |
|---|---|---|
| `ifma_lane` | SIGNOFF PASS, 27 checks | lane-21 (523bcb5) |
| `ifma` | SIGNOFF PASS, 29 checks | top-18 (523bcb5), on lane-21's views |

Release 1.0 is the last release. Its verdicts (lane-13, top-13) were given with
`scan_en` held at 1 in the `shift` mode, which left `scan_en`'s own paths and the
registers behind the clock gates untimed in that mode; it has not been signed
off again under the present settings. Release 1.1 (spare cells for metal-only
fixes and the monitor keep-out notes) is contained in 523bcb5 and is not
released.

Open:

* flat setup on the scan inputs into the tiles holds only +4.1 ps (`scan_in[13]`
  into `u_lane3`): the wires run on M2 and M3 in the gaps between the tile
  columns (design review L8);
* nine spare flops on eight taps arrive 14.8 to 58.6 ps after the mean of the
  top's other registers (`spare30_flop` in the south strip at 538.3 ps, slow
  corner, late side), since the ECO only lengthens taps (design review L9).
  They come before the tiles' latest registers (545.9 ps), so they do not set
  flat skew.

The run records are `runs/ifma/08-shift-mode.rst` (this build),
`runs/ifma/07-release-1.1.rst` (the release 1.1 builds and the faults they
found, with a table against 1.0), `runs/ifma/06-release-2.rst` (release 1.0)
and `runs/ifma/05-closure.rst`. `signoff/pending` is empty.

## Releases

| release | commit | runs | build | result |
|---|---|---|---|---|
| 1.0 | 8fbab4a (design 284d8a5) | lane-13, top-13 | a clean checkout beside the locked limits, with an empty build folder: `make -j2 signoff SIGNOFF_JOBS=6` exited 0 after 150 minutes on 15 cores | SIGNOFF PASS at both levels (tile 27 checks, top 29), with `scan_en` held at 1 in the `shift` mode; every own check passes: SLVT 0.00%, reset, scan shift through every chain, flat timing +4.9 ps setup and +8.0 ps hold, flat skew 73.4 ps, combined drop 17.05 mV (2.71% of 0.63 V); `make handoff` and `make check-handoff` pass |
| 1.1 (not released) | design 0de0696; 122d0a2; 4f2ec49 | lane-18, top-14; lane-19, top-15; lane-20, top-17 (and the stopped attempts lane-14 to lane-17 and top-16) | each a clean checkout beside the locked limits with an empty build folder and `make -j2 signoff SIGNOFF_JOBS=6` on 15 cores; the builds of 122d0a2 and 4f2ec49 began at an earlier commit and rebuilt the top's routing stage after each fix, keeping the other stages by their content keys | top-14: SIGNOFF PASS at both levels, flat timing -8.9 ps. Top-15: flat skew FAIL 108.5 ps. Top-17: every own check passes, tile SIGNOFF PASS, top sign-off stopped before DRC gave a verdict. All with `scan_en` held at 1 in the `shift` mode |
| none (main) | 523bcb5 | lane-21, top-18 | a clean checkout beside the locked limits, with an empty build folder: `make -j2 signoff SIGNOFF_JOBS=6` exited 0 after 253 minutes on 15 cores | SIGNOFF PASS at both levels (tile 27 checks, top 29) with `scan_en` free in the `shift` mode; every own check passes; `make handoff` and `make check-handoff` pass |

Release 1.1 keeps the function, RTL, clocks, ports, outlines, budgets and
limits of 1.0 and adds:

* spare groups at both levels (NAND2, NOR2, two inverters, buffer, AOI22,
  OAI22, XOR2 and an SDFH scan flop, RVT, held by a tie-high and a tie-low
  cell): 16 in the tile and 38 at the top, placed at the end of global
  placement. The spare flops are on the scan chains, each after its nearest
  register, and on the finished clock tree. `make check-spares` measures the
  largest distance to a group and the hand-off lists every spare;
* the monitor keep-out boxes in the top's coordinates, with what lies over each
  layer by layer, and a section on metal-only fixes, in the integration notes;
* a bench probe that the gated multiplier registers hold while their element is
  masked or idle (`make test-multiplier-hold`), which kills the tile mutant
  "multiplier_enable stuck at 1" that sign-off's mutant run leaves standing,
  since its bench may not reach inside the design.

## Targets and results

Figures come from the clean build of 523bcb5 (runs lane-21 and top-18).
Release 1.0's figures are in `runs/ifma/06-release-2.rst`, and release 1.0
beside the first release 1.1 build in `runs/ifma/07-release-1.1.rst`.

| target | limit | measured | run |
|---|---|---|---|
| Throughput, power-virus run | 1 op per cycle | 1.000 | top-18 bench |
| Latency, operand port to result port | at most 11 cycles | 7 cycles, every op not held | top-13 bench (the RTL is unchanged since) |
| Setup WNS / TNS, tile | 0 | func +16.5 / 0 ps at SS; shift +3,884.7 ps (`scan_en` to `scan_out[2]`) | lane-21 |
| Hold WNS, tile | 0 | +4.6 ps at FF, both modes | lane-21 |
| Setup, top, reg to reg and inputs | 0 | +21.8 ps at SS | top-18 |
| Output setup, top | 0 | +5.8 ps at SS (`u_lane3/result_data[8]` to `result_data[200]`, functional mode) | top-18 |
| Setup, top, shift | 0 | +3,068.5 ps at SS (`scan_en` to `scan_out[28]`) | top-18 |
| Hold WNS, top | 0 | +9.8 ps at FF, +23.3 ps at SS, both modes | top-18 |
| Clock-pin slew at TT | 60 ps | tile 45.8 ps, top 29.0 ps | lane-21, top-18 |
| Port-register skew | 41.65 ps in func, 500 ps in shift | tile 17.5 / 29.6 ps, top 9.5 / 59.8 ps (func / shift; in shift every register is on `scan_en`'s port path) | lane-21, top-18 |
| Slew and capacitance | 320 ps; 80 ps into a tile | pass at both levels (into a tile: 58.0 ps at `u_lane1/issue_multiplicand[50]`) | lane-21, top-18 |
| Static IR drop at 1.0 times power, tile | 0.6% per rail | VDD 0.489%, VSS 0.486% | lane-21 |
| Static IR drop at 1.0 times power, top | 1.8% per rail | VDD 1.346% (9.42 mV), VSS 1.498% (10.49 mV) | top-18 |
| Static IR drop at 1.25 times power, levels added | 3% per rail, of 0.7 V and of 0.63 V | 17.12 mV on VSS at u_lane0: 2.45% of 0.7 V, 2.72% of 0.63 V | own check on top-18 and lane-21 |
| Flat skew, top and tiles | 100 ps | 78.3 ps in both modes, slow corner, late side (`spare15_flop` at the top, 467.6 ps, to `u_lane2/spare09_flop`, 545.9 ps) | own check on top-18 and lane-21 |
| Flat timing, both netlists | 0 | func setup +4.1 ps at slow (`scan_in[13]` into `u_lane3`), hold +4.6 ps at fast; shift setup +3,078.7 ps, hold +4.6 ps at fast | own check on top-18 and lane-21 |
| Power, power-virus window, TT | recorded | tile 18.33 mW; top with eight tiles 173.32 mW | lane-21, top-18 |
| DRC, LVS, router violations | none | pass, pass, 0 at both levels (top: 0 judged markers in the 144 of 720 windows that sign-off draws; 191,442 markers of stock-class rules not judged) | lane-21, top-18 |
| Hold buffers, routed | as few as the chains allow | tile 932 (857 in release 1.0); top 2,383 (2,628) | lane-21, top-18 |
| Utilization | 52% within one point at global placement | tile 52.36% with the spares (56.4% routed) | lane-21 |
| Tile cells (planned 28,000) | at most 56,000 | 17,275 synthesized at `FWD_DEPTH` 12, 19,572 placed | lane-21 |
| Top's own cells (planned 15,000) | at most 30,000 | 12,076 synthesized, 21,009 placed | top-18 |
| Spare groups, largest distance | 20 um from any cell (tile), from any register (top) | tile 16.85 um, top 16.58 um | own check on lane-21 and top-18 |
| SLVT share per level | at most 28% | 0.00% at both levels | own check on lane-21 and top-18 |
| Mutants, coverage | 85% and 70%, 90% | top 100% and 95%, lines and branches 100% | top-18, CI |

Each run is listed in `runs/runs.csv` with its commit, and the runs that decided
something have a short record under `runs/`. `runs/signoff.csv` holds the figures
that sign-off recorded at each level in lane-21 and top-18. The drop maps of both levels
and the worst drop per rail, with the worst clock buffer on its own line, are in
`runs/ir/`, made by `make ir-maps` from the grid solves of lane-21 and top-18.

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

    make ci                    # the landing checks, about 11 minutes on 15 cores
    make place-ifma_lane       # tile: synthesis, floorplan, scan, placement
    make final-ifma_lane       # tile: clock tree, routing, fill, GDS
    make views-ifma_lane       # tile: abstract and one timing view a corner, for the top
    make final-ifma            # top on the routed tile's views: placement, routing with its ECO, fill, GDS
    make check-floorplan-ifma_lane check-floorplan-ifma
    make -j2 signoff           # both levels to GDS, sign-off and the own checks (hours)
    make checks                # own checks: SLVT, reset and scan simulations, flat timing, skew, IR
    make ir-maps IR_TILE_RUN=lane-21 IR_TILE_COMMIT=523bcb5 IR_TOP_RUN=top-18 IR_TOP_COMMIT=523bcb5
                               # drop maps and the worst-drop table under runs/ir/, from sign-off's solves
    make handoff               # views for chip integration under build/handoff/, after make signoff
    make test-op-count         # OP_COUNT read back over 2^21 results (about 20 s, also in make ci)
    make test-multiplier-hold  # the bench with the multiplier-hold probe (about 4 min, also in make ci)
    make check-spares          # largest distance to a spare group at both levels (also in make checks)
    make picture-route-ifma_lane picture-route-ifma
                               # routed pictures with the spare groups highlighted (top: route_spares.png)

`make ci` checks the reference model against plain integer products, runs the
four-state reset simulation, the two long bench runs and their self-tests on
mutated copies of the RTL, runs the function sign-off (design rules, the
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
