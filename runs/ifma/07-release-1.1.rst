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

**Flat skew on the spare flops' taps (top-15).** The build of 122d0a2 (runs
lane-19 and top-15) passed flat timing, +4.3 ps of setup in the functional mode
at the slow corner (``scan_in[13]`` to ``u_lane3/input_multiplicand[25]``) and
+4.6 ps of hold at the fast corner, but flat skew failed::

    clk      slow     28455  late     437.4    545.9   108.5  spare33_flop/CLK u_lane2/spare09_flop/CLK
    FAIL clk slow late skew 108.5 ps

A flat session that wrote every register's late arrival at the slow corner
(top-15's sign-off netlist and SPEF with lane-19's own) put the top's registers
other than spares at 469.7 to 496.0 ps, the tiles' registers at 486.4 to
540.2 ps, the tiles' spare flops up to 545.9 ps, and the top's spare flops at
437.4 to 538.3 ps. Only ``spare33_flop`` in the north strip lay outside the
rest, with its tap's trunk buffer at the start of its path at 325.8 ps and no
delay buffer. The clock stage counts each tap's delay buffers on the placement
estimate, and a strip tap's trunk runs some 90 um from the spine on a BUFx4
(35 fF and 184 ps of slew at the tap buffer for ``spare30_flop``), where the
extracted wire differs most from that estimate.

Each ECO round now measures every tap on the extracted wires against the mean
late arrival of the other registers at the slow corner, and a tap more than
13 ps early gets whole BUFx4 delay buffers (about 26 ps each) ahead of the
buffer that drives its flops (``flow/ifma/spare_balance.tcl``). The trunk
buffers are not touched, since their inputs sit on the tree's nets. Three
faults were met on the way:

* On the development route of top-15's tree (007b077) the resizer refused to
  repair after the edits (``EST-0104 inconsistent parasitics state``), since the
  taps are edited in the database and their nets' parasitics were left pending.
  Every net is now estimated again after an edit and the last extraction read
  over the estimate (93b5210).
* The first version also shortened late taps by taking delay buffers out. In
  top-16 (93b5210) the ECO's detailed route then stopped on signal 11 in pin
  access (``drt::FlexGCWorker::Impl::initDesign``). A fresh router in a session
  of its own, on the same edits of the saved routed database, ran past pin
  access. The destroyed nets of the delay buffers taken out are the likely
  cause; it was not taken further. Late taps now stay as they are (4f2ec49):
  the latest of them, ``spare30_flop`` at 538.3 ps in top-15, comes before the
  tiles' latest registers, so they do not set the flat skew, though they stay
  in the top's own skew figure.
* ``spare26_flop`` and ``spare27_flop`` (+48 and +39 ps on top-15's routed
  database) have no delay buffer to take out, and their trunk buffers sit on
  the tree's nets. They stay late.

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

The release build of this record was made in a clean checkout beside the locked
limits, with an empty build folder, on 15 cores. It began at 1f18be6 with the
tile, whose stages and views do not depend on the later commits (lane-20, whose
netlist equals lane-19's and whose sign-off figures are the same), and the top
to its tree stage. The checkout was then brought to 93b5210 and ``make -j2
signoff SIGNOFF_JOBS=6`` run; its top (top-16) stopped on signal 11 in the
ECO's first detailed route, as described above. At 4f2ec49 the same make kept
every stage before the top's routing by its content key, signed the tile off
again (SIGNOFF PASS, 27 checks) and built top-17.

The ECO balanced one tap, ``clk_spare_tap20`` (``spare33_flop``): 444.5 ps
against a mean of 486.8 ps on the routed wires, two delay buffers, and 483.6 ps
against 479.7 ps after the first round's extraction. The flow's slack against
the flat mean was -4.2 ps after two rounds (423 and 30 cells), hold +10.0 ps at
the fast corner; top-15 read -4.3 and +10.0 ps. The own checks were run by their
make targets on sign-off's parasitics and netlists while the top's sign-off was
still running::

    FIGURE flat_worst_slack_ps 4.1
    PASS
    FIGURE flat_skew_ps 78.3
    PASS

Flat skew is now set by the tiles' spare flops at the late end
(``u_lane2/spare09_flop``, 545.9 ps, as in top-15) and by ``spare15_flop`` in
the spine at the early end (467.6 ps). Flat setup is +4.1 ps on the same path as
in top-15 (``scan_in[13]`` to ``u_lane3/input_multiplicand[25]``), flat hold
+4.6 ps at the fast corner; the shift mode passes. SLVT (0.00%), reset, the scan
shift through every chain at both levels, the spare distance (tile 16.85 um, top
16.58 um) and the combined drop (17.12 mV on VSS at ``u_lane0``, 2.72% of
0.63 V) pass as well; these are the checks of ``make checks``, run one by one, since
the make had not reached its own ``make -k checks``. Top-17's sign-off had
passed 26 checks and failed none when this record was written (slack with its 30
items, clocks, IR, routing, LVS, gatesim and mutants among them); DRC was still
running, and its verdict is not recorded here. ``make handoff`` and ``make
check-handoff`` pass on this build (16 parts, both spare lists read back), and
the keep-out table, run again on it, is the same as top-14's. The IR maps need
sign-off's full report of the top and were not made again. The sign-off lines
are in ``runs/ifma_lane/lane-20-signoff.txt`` and
``runs/ifma/top-17-signoff.txt`` (partial), the flat checks' lines in
``runs/ifma/top-17-checks.txt``, the spare taps' arrivals in
``runs/ifma/top-17-spare-taps.txt``, and the routed picture of top-17 is
``runs/ifma/route-top-17.png``. Top-15's picture and excerpts stay under
``runs/ifma/`` for the record of its miss.

The flow of 4f2ec49 was built again from an empty folder at 523bcb5, which
changes only the sign-off constraints of the ``shift`` mode (runs lane-21 and
top-18, ``runs/ifma/08-shift-mode.rst``). Its routing stage gave the same spare
taps, ECO rounds and picture as top-17, and both levels passed sign-off.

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
