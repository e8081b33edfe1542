Top closure: mesh, scan and result outputs, hold volume and the in-session ECO
==============================================================================

Run top-09 failed on the scan outputs' setup, hold on scan hops, slew on the
wires over the tiles, the arrival of one port register and the VSS drop. This
record follows the fixes into the next two builds: top-10, routed on the tile
of lane-12 and stopped during its ECO, and top-11, the first release build attempt, on lane-13.

Supply mesh
-----------

The drop map of top-09 put the worst VSS cells in the south strip at the west
end (14.4 mV) and 12.7 mV at ``u_lane0``'s supply pins, 58 um from the nearest
VSS bump. The mesh carries that current sideways, so we rebuilt only the grid
on a copy of top-09's database and ran sign-off's ``ir`` check on it. M8 and M9
cannot be wider than 2.0 um, and straps 1 um and wider need 1 um between them:

====================================  ===========  ===========================
top's drop on the release database    1.6 um / 8   2.0 um / 6.08 (grid rebuilt)
====================================  ===========  ===========================
VDD at the tiles' pins, worst         10.73 mV     6.22 mV
VSS at the tiles' pins, worst         12.70 mV     10.21 mV
VSS in the south strip, worst         14.42 mV     12.1 mV
====================================  ===========  ===========================

The rebuilt grid also read 39.7 mV in a band along the spine's lowest rows,
where the rebuilt via stacks had met the routed wires and some were left out.
The floorplan of the new build holds every stack there, so we took that band
for an artifact of the experiment and did not act on it.

Scan and result outputs
-----------------------

The flow's setup false path on ``scan_out*`` is gone, so every repair sees the
450 ps output budget that sign-off times. After placement the tiles'
``scan_out[2]`` still missed by up to 35 ps. Two causes came out of the paths:

* Repair does not rebuffer a net that a block drives, so each tile output drove
  its whole wire to the north edge (22 fF). The route stage now puts a buffer
  at every tile output, where the tile's edge meets the spine, before global
  routing. In top-10 a north tile's result output also read -65.3 ps once
  extracted, for the same reason, so the result outputs get one too.
* Chain 2 of the tile ends 65 um from its pin, and the tile's arc from its
  clock pin to ``scan_out[2]`` was 495 ps. The tile now budgets its scan
  outputs at 208 ps from the mean clock arrival (lane-13).

Estimate against extraction
---------------------------

On top-09 the long M7 runs read 46 ps worse once extracted than on their global
routes (``scan_out[18]``, -58 against -104 ps), and 53 pins broke the slew
limit. Over the 186 nets with more than 60 um of wire, 70% of it on M7, the
extracted resistance is 1.10 times and the capacitance 1.55 times (median) the
estimate from the same routed lengths and the kit's per-layer values, so most
of the gap is coupling on the crowded M7. Repair on the global routes now
keeps 20 ps of setup and 30% of slew in hand, and the ECO repairs on the
extracted wires. Setting M7's capacitance per micron to the measured figure in
the estimate would be the more direct fix, and was not tried.

Hold volume and clock gates
---------------------------

The chains are stitched again by clock gate once the tree is built (12 hops
between sub-trees). The tree stage then inserted 2,565 hold buffers against
3,231 in top-09. Most of the rest delay the operand inputs into the port
registers, whose clock arrives after the mean arrival that the input delays
refer to. A gate whose registers sit more than 10 ps off the gated mean moves
to a nearby ungated clock net, and two gates of column 0 moved in top-11.

ECO in the routing session
--------------------------

An ECO on the routed database read back from disk cannot route incrementally::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

A whole global route with every other wire kept sent the detailed router over
the whole die again (203,434 violations at 30% of its first pass, 15 GB), so
that was stopped. In the routing stage's own session the incremental router
works, so the ECO now runs there (``flow/ifma/eco.tcl``): it repairs on the
extracted wires, moves port registers more than 25 ps from the mean arrival to
a nearby leaf, legalizes only the changed cells and routes only their nets, at
most twice. In top-10 its first round read::

    [INFO FLW-0051] ECO round 1: setup -91.3 ps, hold -7.5 ps, 21 slew violations on the extracted wires
    [INFO FLW-0050] ECO round 1: 542 cells added or resized, 1079 nets routed again.

Results
-------

The first release build attempt (top-11, commit ec95fc4, on the tile of lane-13)
ended::

    FAIL  slack        29 of 31 items passed
            fail output_setup/func/SS: -0.028448 ns (at least 0), u_lane3/scan_out[2] to scan_out[14]; 6 of 593 endpoints miss
    FAIL  routing      4 of 15 items passed
            fail rules/Min_Area/M2: 15482 ...
            fail shorts: 1 shorts: VDD to VSS on M9 at 3.910 95.985 um
    FAIL  lvs          5 of 7 items passed
    FAIL  drc          2 of 8 items passed
            fail rule/V1.M2.EN.2: 12945 of 'enclosure of V1 by M2 on one side : 5nm' ...
            fail rule/M9.W.5: 1 of 'Max. width of M9 : 2000nm' at (4.83, 95.98) in ifma
    SIGNOFF FAIL ifma (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical

``ir``, ``clocks`` and ``electrical`` failed only because their rows in the
pending list no longer had anything under them: hold, slew, port skew and both
drops passed. The layout failures have two causes, both in the flow and both
fixed in 713129c, which has not been built:

* The routing stage extracted the top in its own session before the ECO. The
  extractor drops the router's patches from the database in memory, and the
  ECO's saves wrote the database out without them. We take the Min_Area, V1
  enclosure and corner-spacing markers to come from the missing patches, from
  their kinds and spread over the whole die, and did not check them one by one. The saved database is now extracted in
  a session of its own, and only its SPEF is read back. A detailed route of the
  saved database, tried to restore the patches, routed the whole die again
  (268,510 violations at 30% of its first pass) and was stopped.
* The floorplan's step that moves pins clear of the straps also moved the M9
  supply pins, by 1.2 um, onto the other net's 2.0 um strap, which gave the
  VDD to VSS short and an M9 shape wider than the 2 um limit. The supply pins
  now stay.

The six scan outputs are the north tiles' and one of ``u_lane6``. From a north
tile's edge at the spine the wire runs 80 um over the tile on M7 to the north
strip, and no repeater can stand over the tile. The tile now gives its scan
outputs 208 ps from the mean clock arrival, which leaves the top about 100 ps;
after two ECO rounds the worst stood at -23.7 ps on the flow's extraction
(-20.3 ps before them).
A tile budget of about 150 ps, or routes through the channels with repeater
sites, is the next step.

==================================  ============  ===========================
figure                              top-09        top-11
==================================  ============  ===========================
output setup, SS                    -104.1 ps     -28.4 ps (6 outputs)
hold WNS, FF / SS                   -8.4 / -15.7  +5.8 / +10.0 ps
slew, pins over                     53            0
port skew, SS                       50.3 ps       15.4 ps
IR drop VDD / VSS                   1.76 / 2.06%  1.376 / 1.541%
combined drop at 1.25 times         20.30 mV      17.00 mV (2.70% of 0.63 V)
hold buffers, routed                5,027         2,480
cell area (um2)                     3,064.7       2,957.6
power, power-virus window, TT       169.5 mW      169.7 mW
routing, LVS, DRC                   pass          fail (see above)
==================================  ============  ===========================
