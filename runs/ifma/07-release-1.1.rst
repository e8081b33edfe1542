Release 1.1: spare cells at both levels and their clock trees
=============================================================

Release 1.1 adds spare groups to both levels for metal-only fixes. A group is a
NAND2, a NOR2, two inverters, a buffer, an AOI22, an OAI22, an XOR2 and an SDFH
scan flop, all RVT, with a tie-high and a tie-low cell holding every spare input.
The x1 sizes make a group 4.6 um long (1.25 um2), since the design keeps the
kit's xp cells out everywhere. The groups are created and placed, fixed, as the
last step of global placement, ahead of the chain stitching, so that the
floorplan check reads utilization with them in and the spare flops join the
chains:

* tile: 16 groups in four rows of four. The first row stands 10 um from the pin
  edge, half of the 20 um band that holds the port registers, the merge and the
  forwarding loop's selects. One group (``spare09``) landed on the keep-out and
  took the nearest free run, 1.4 um east. Utilization at global placement is
  52.36% (52.00% without spares).
* top: 38 groups, six along the centre line of each column's spine slice (the
  slices found from the column fences and reaching to the middle of the
  channels), two at the spine's west end, one in the south and one in the north
  strip beside each column, and four over the span of the registers in the west
  strip (the handshake and AXI registers, which the placer puts beside their
  pins, from y = 42 to 148 um).

Each spare flop takes the clock of the register nearest to it, so the one beside
the AXI registers is on ``axi_clk``. The flow steps are in
``flow/lib/spares.tcl``, ``flow/ifma_lane/spares.tcl`` and
``flow/ifma/spares.tcl``, and the placement of every group, with its offset from
its target, is in ``reports/spares.txt`` of each level.

Faults found on the way
-----------------------

**Spare flops on the builder's tree (top).** With the spare flops on ``clk``
when the tree was built, as planned, the builder's tree of the free-running
registers stretched from the spine's west end across the die, because every
spine register sits behind a column clock gate::

    before:  clk  4474 registers  early 423.3 to 452.2  late 482.3 to 515.2  mean 467.3  skew  32.9
    with:    clk  4511 registers  early 364.1 to 524.8  late 411.2 to 592.8  mean 464.2  skew 181.6

and the tree stage inserted 2,229 hold buffers against 869. The spare flops now
come off the clock before the tree is built and are hung on the finished tree
(``flow/lib/spare_clock.tcl``). The flops within 30 um of each other share a tap,
a buffer beside the nearest ungated net of their clock that arrives at least
40 ps before the mean and one at the flops' centre, and delay buffers at the
centre bring them within about 15 ps of the mean. A tap for each flop wired
straight to the net had moved the mean by 65 ps, since the long wires loaded the
clock gates' tree. The delay ahead of the free-running tree is now added only
for a deficit over half a buffer: with the spares in, the free-running registers
came 7.5 ps ahead of the gated ones and one buffer put them 17 ps behind.

**Tile clock-pin slew.** In the tile the builder put eleven spare flops on one
leaf buffer across the core. Run lane-14 (commit 9e5f847, a clean checkout with an
empty build folder) read at sign-off::

    FAIL  clocks       8 of 10 items passed, 406 s
            fail slew/func/TT: 63.882 ps (at most 60), spare08_flop/CLK; 2 of 2993 pins over

The tile now hangs its spare flops the same way. With a tap of one buffer beside
the source the worst slew at the tree stage was still 67.5 ps at ``spare12_flop``
(slow corner); with the buffer at the flops' centre it is 50.5 ps at
``array_accumulator[61]``, as without spares.

**Supplies of dont_touch cells.** ``global_connect`` skips dont_touch cells
(ODB-0383), so the tile's design check in CI found 320 supply pins of the spare
gates and ties open. The spares now take their supplies when they are created.

**Spare buffers removed.** The scan order removes buffers that drive nothing
once the chains are stitched again, and ``remove_buffers`` ignores dont_touch:
``make check-spares`` found every group's buffer gone after the tree stage. The
scan order now leaves dont_touch cells alone, and estimates the parasitics again
before it removes anything, since with the flops hung in the tile's clock stage
``remove_buffers`` stopped on an inconsistent parasitics state (EST-0104).

**A spare flop at a chain end.** Run lane-15 (95f5f0d, again from an empty build
folder) ended chain 3 on ``spare11_flop``, 48 um from the pin edge, and the
tile's ECO stage stopped::

    -41.9    5      4      spare11_flop/QN                                  scan_out[3]
    [ERROR FLW-0061] The swaps left a hold miss of -0.8 ps.

Trailing spare flops now move ahead of the chain's last register, which ends its
group in the top band of rows (e2afe96). The same build folder then ran on from
the clock tree stage, keeping the stages before it by their content keys.

**Names of the clock buffers.** Lane-15 then routed clean and passed sign-off's
clocks (worst clock-pin slew 46.1 ps at TT), slack, routing, DRC and LVS, but
every check that reads the netlist stopped in Yosys::

    ERROR rtl          0 of 1 items passed, 7 s
            error run: yosys exited with 1: .../layout/final.v:72687: ERROR: Cannot add cell `\clk_spare_tap0' because a signal with the same name was already created at .../layout/final.v:18091.7-18091.21!
    FAIL  parasitics   0 of 3 items passed, 137 s
            fail SS: 52 of 19545 loaded nets have no or partial parasitics (unrouted or open?): clk_spare_tap0_trunk, clk_spare_tap0, ...

Each tap and delay buffer had the name of the net it drives, so the netlist held
a cell and a wire of one name, and the SPEF's name map listed each name twice.
The buffers now take names of their own (ba3f788).

**Spare flops chained across the die (top).** The spare flops behind each tap of
the top formed a scan group of their own, and the groups were chained west to
east by their mean x, so the chain ran from the spine's west end to the south
strip, on to the north strip and back to the spine::

    spare00_flop    39.744   95.850
    spare26_flop    44.172    2.970
    spare27_flop    44.172  188.460
    spare01_flop    48.492   95.850

The top's routing stage on the development build (the clock tree of b19e5cb)
stopped in the incremental global route of ``repair_design`` on the first of these
hops::

    [ERROR GRT-0183] Net spare00_flop_scan: heap underflow during 3D maze routing.

Each spare flop now follows its nearest register in the chain (0de0696). A
strip's spare flop still has no register within 80 um, so its two hops reach
across a tile to the spine (or, for ``spare26_flop``, to the west strip), but
each runs straight along the vertical M7 and no hop joins two strips.

Tile mutant
-----------

Sign-off's mutant run on the tile leaves ``ifma_lane.v:36: multiplier_enable
stuck at 1`` standing: the merge clears a masked product, so no port shows the
extra load. A probe in the bench asserts, in every lane, that the gated
multiplier register holds after an edge at which its element is masked or idle.
Sign-off's bench may not reach inside the design (rule ``bench/inside``), and its
mutants are built from a flattened copy in which the register is renamed, so the
probe is built only by ``make test-multiplier-hold``. On the RTL it passes all 11
runs; ``make test-multiplier-hold-selftest`` patches line 36 and fails 10 of them
(``power_virus`` issues every element unmasked). Both run in CI.

Results
-------

The release build has not yet reached a verdict at either level: lane-16
(ba3f788), the tile again from the clock tree stage in lane-15's folder, was
still running at the stop, and the top of release 1.1 has been built only as
far as the clock tree. The table compares release 1.0 with the routed tile of
lane-15, whose sign-off judged everything but the netlist checks, power and IR,
and with the top's clock-tree stage on the development build (the top on the
tile views of release 1.0, with the taps of 95f5f0d). Lane-15's timing read the
52 nets of the spare taps with partial parasitics, so its figures at the spare
flops are estimates. Cell counts leave out fill, decap and taps; hold buffers are
the cells named ``hold*``.

==========================================  ===================  ===================
figure                                      release 1.0          release 1.1 so far
==========================================  ===================  ===================
tile cells at global placement / routed     17,274 / 19,325      17,450 / 19,550
tile spare cells (groups)                   0                    176 (16)
tile clock buffers of the spare taps        0                    53
tile utilization at global placement        52.00%               52.36%
tile utilization routed (sign-off)          55.95%               56.38%
tile hold buffers, routed                   857                  904
tile setup WNS, SS, func / shift            +18.6 / +6,605 ps    +12.3 / +6,595 ps
tile hold WNS, FF, both modes               +2.6 ps              +8.7 ps
tile clock-pin slew, TT                     48.1 ps              46.1 ps
tile clock skew / port skew, SS             58.3 / 26.0 ps       62.6 / 19.2 ps
tile routing, DRC, LVS                      pass                 pass
tile power, IR VDD / VSS                    18.07 mW, 0.475 /    not judged (the
                                            0.501%               netlist read failed)
largest distance to a spare group, tile     no spares            16.96 um (limit 20)
top clock skew at the tree stage, SS        32.9 ps              37.2 ps
top hold buffers at the tree stage          869 + 23             901 + 26
top spare flops' arrival, SS                no spares            456.6 to 480.1 ps
                                                                 (mean 469.0)
largest distance to a spare register, top   no spares            16.58 um at
                                                                 placement (limit 20)
==========================================  ===================  ===================

Not yet measured for release 1.1: the top's sign-off, flat timing and flat skew,
the IR drop of both levels and the combined drop, power, the scan shift
simulation with the spare flops on the chains, the hand-off with its spare lists
and ``make check-handoff``, and the IR maps. The tile's structure, equivalence
and RTL checks passed with the spares in on the clock-tree database of the
development build twice: with the spare flops on the builder's tree, and with
them hung on taps whose buffers are named apart from their nets (ba3f788), where
placement, crossings and the gate-level simulation (22 of 22 runs) passed too. The placement check also passed on lane-15.
