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
The buffers now take names of their own (ba3f788). Lane-16 rebuilt the tile
with this fix from the clock tree stage and was stopped in detailed routing.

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
A release build of fd9a91a (lane-17) was stopped by hand in the tile's routing
once this was seen, and the release build was started again from an empty
folder at 0de0696.

**Flat setup on the scan inputs into the tiles (top-14).** The first complete
release build (0de0696, runs lane-18 and top-14) passed sign-off at both levels,
but flat timing missed by 8.9 ps (TNS -25.2 ps) on five paths from a top
``scan_in`` port to the first flop of a tile chain, in the functional mode at the
slow corner (release 1.0: +4.9 ps on the same kind of path)::

                   514.2  514.2   clock network delay (propagated)
                   450.0  964.2 v input external delay
      37.4  127.4   46.2 1011.7 v input1395/Y (BUFx3_ASAP7_75t_L)
       1.7   20.7  103.2 1114.9 v wire2498/Y (BUFx2_ASAP7_75t_L)
       0.6   10.8   32.3 1147.2 v u_lane3/hold2396/Y (BUFx2_ASAP7_75t_R)
       ...
                         1267.3   data arrival time
                   466.5 1299.5   clock network delay (propagated)
                         -8.9   slack (VIOLATED)

Sign-off's top session read the same path at +34.8 ps. Its input delay counts
from the mean clock arrival over the top's own registers (483.3 ps late), since
the tiles are macros there; the flat session takes the mean over all 28,455
registers, the tiles' included, and its reference lay 30.9 ps later. The clock
stage balances the tiles' registers against the top's on the placement
estimate, within a few ps, and routing took the top's registers about 15 ps
earlier. The flow timed the inputs as sign-off does, so repair saw slack and
left a BUFx3 at the port and a BUFx2 on the wire, 151 ps from the port to the
tile's pin.

Three changes followed, each seen on a route of top-14's tree stage:

* The scan inputs into the tiles take a BUFx12f at the port, as the scan outputs
  do (5459cf2), and after extraction the flow measures how far the mean over
  every register lies after the top's reference pin (the tiles' registers as
  their pin's arrival plus the view's mean) and adds that to the scan inputs'
  ``-max`` delay, so that the ECO sees them as flat timing does (``FLW-0094``:
  25.4 ps on the development route). Sign-off's constraints are unchanged.
* On the development route the ECO then made these paths worse, from -0.1 to
  -20.2 ps against the flat mean: each ``global_route`` call clears
  resistance-aware routing unless it is named, and the nets that the ECO's
  repair changed ran down the gap between two tile columns on M2 and M3 (84 um
  of M3, 4.8 kohm and 58 ps of wire), with a BUFx10 beside the port's
  BUFx12f. The routing stage's incremental calls now name it (15eea4a). Named in
  the ECO's calls as well, it stopped the ECO's router with signal 11 in the
  release build of 15eea4a, so the ECO's calls stay plain.
* That build's routed stage read flat setup +6.5 ps before the ECO, and the
  paths were bound by their wires and by the last buffer ahead of each tile
  pin: a BUFx3 into ``u_lane4/scan_in[2]`` took 46.8 ps in the top's view and
  86.6 ps flat, since flat timing loads it with the tile's own wire to its first
  buffer. That buffer is now a BUFx12f, and the ECO holds the scan inputs' nets
  and buffers ``dont_touch`` through slew and setup repair (122d0a2). Hold repair
  may still reach them.

The wires themselves still run on M2 and M3 in the gaps between the tile
columns, where M7 over the tiles would have about a quarter of their
resistance. The router gives no way to set a layer range for one net, and a
capacity cut in the gaps was not tried.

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

The release build was made in a clean checkout beside the locked limits, with an
empty build folder, by ``make -j2 signoff SIGNOFF_JOBS=6`` on 15 cores. It began
at 5459cf2 and built the tile (lane-19, the same figures as lane-18, since
nothing that the tile reads had changed), signed it off, and built the top to its
tree stage. Its routing stage was stopped by hand once the development route
showed the ECO's fault; the make was started again at 15eea4a, whose ECO stopped
on signal 11, and again at 122d0a2. Each time it kept the earlier stages by
their content keys and signed the tile off again (SIGNOFF PASS, 27 checks). The
last make built top-15. The own flat checks were run by their make targets as
soon as sign-off had written the top's parasitics::

    FIGURE flat_worst_slack_ps 4.3
    PASS
    FIGURE flat_skew_ps 108.5
    FAIL clk slow late skew 108.5 ps

Flat timing now passes: setup +4.3 ps in the functional mode at the slow corner
(``scan_in[13]`` to ``u_lane3/input_multiplicand[25]``), hold +4.6 ps at the fast
corner. Flat skew fails, from ``spare33_flop`` in the north strip (437.4 ps, late,
slow corner) to ``u_lane2/spare09_flop`` (545.9 ps); in top-14 the same strip
flop arrived at 453.6 ps. Top-15's sign-off had passed 25 checks (slack, clocks, IR, routing,
LVS and power among them) and failed none when this record was written; DRC and
the remaining checks were still running, and their verdict is not recorded here.
``make handoff``, ``make ir-maps`` and the keep-out table were not run on top-15.
The table below therefore stays with top-14. Top-15's routed picture is
``runs/ifma/route-top-15.png`` and the flat checks' lines are in
``runs/ifma/top-15-checks.txt``.

**Spare flops and the top's skew.** Sign-off's skew figure at the top rose from
36.0 to 86.8 ps, and flat skew from 73.4 to 90.0 ps (limit 100). Both ends are
spare flops in the strips: ``spare33_flop`` arrives at 453.6 ps and
``spare30_flop`` at 543.6 ps (late, slow corner), against 470.5 to 501.4 ps for
the top's registers. At the tree stage they lay within about 15 ps of the mean.
Their taps run some 80 um from the spine, and the routed wires differ from the
placement estimate that the delay buffers were chosen by. Every check that
reads them passes (hold at ``spare35_flop/SI`` is +25.6 ps at the slow corner),
but the balance of the strips' spare taps should be checked on the extracted
wires in the routing stage.

The table compares release 1.0 (lane-13 and top-13) with the first complete 1.1
build (lane-18 and top-14). Cell counts
leave out fill, decap and taps, and hold buffers are the cells named ``hold*``.
The top's utilization is its cell area over the core less the tiles, by one
script for both releases (the tile's floorplan check, which counts taps, gives
the tile's figures).

==========================================  ===================  ===================
figure                                      release 1.0          release 1.1 build
==========================================  ===================  ===================
tile cells at global placement / routed     17,274 / 19,325      17,450 / 19,572
tile spare cells (groups)                   0                    176 (16)
tile clock buffers of the spare taps        0                    53
tile utilization at global placement        52.00%               52.36%
tile utilization routed (sign-off)          55.95%               56.38%
tile hold buffers, routed                   857                  932
tile setup WNS, SS, func / shift            +18.6 / +6,605 ps    +16.5 / +6,611 ps
tile hold WNS, FF / SS, both modes          +2.6 / +11.2 ps      +4.6 / +20.9 ps
tile clock-pin slew, TT                     48.1 ps              45.8 ps
tile clock skew / port skew, SS             58.3 / 26.0 ps       52.6 / 17.5 ps
tile power                                  18.07 mW             18.33 mW
tile IR VDD / VSS                           0.475 / 0.501%       0.489 / 0.486%
largest distance to a spare group, tile     no spares            16.85 um (limit 20)
top cells at global placement / routed      12,075 / 20,639      12,493 / 21,084
top spare cells (groups)                    0                    418 (38)
top clock buffers of the spare taps         0                    198
top utilization at global placement /       11.73 / 16.02%       11.98 / 16.38%
routed
top hold buffers, routed                    2,628                2,379
top setup WNS, SS, reg / output / shift     +20.1 / +8.8 /       +16.0 / +12.7 /
                                            +6,556 ps            +6,553 ps
top hold WNS, FF / SS, both modes           +3.4 / +11.5 ps      +8.1 / +25.6 ps
top clock-pin slew, TT                      27.4 ps              26.4 ps
top clock skew / port skew (sign-off)       36.0 / 19.8 ps       86.8 / 16.5 ps
top cell area                               3,063.9 um2          3,131.8 um2
top power, eight tiles included             170.15 mW            173.05 mW
top IR VDD / VSS                            1.331 / 1.575%       1.276 / 1.568%
combined drop at 1.25 times, VSS            17.05 mV (2.71% of   17.10 mV (2.71% of
                                            0.63 V)              0.63 V)
largest distance to a spare group, top      no spares            16.58 um (limit 20)
flat setup / hold, func                     +4.9 / +8.0 ps       -8.9 / +4.6 ps
flat skew                                   73.4 ps              90.0 ps
routing, DRC, LVS, both levels              pass                 pass
scan shift, every chain                     pass                 pass, spare flops
                                                                 included
==========================================  ===================  ===================

The spares cost the tile 2.1 ps of setup at the slow corner and 75 hold
buffers (the spare flops' scan hops and taps). The top has 249 fewer hold
buffers than in release 1.0; the cause was not looked into. The spare distance check, the scan
shift simulation with the spare flops on the chains, the hand-off with its spare
lists and the IR maps were all run on this build.

The sign-off lines of both levels are in ``runs/ifma_lane/lane-18-signoff.txt``
and ``runs/ifma/top-14-signoff.txt``, and the own checks' reports in
``runs/ifma/top-14-checks.txt``.
