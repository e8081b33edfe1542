Tile chains by clock sub-tree, side-edge straps and the flavour-swap ECO
========================================================================

Hold buffers on the scan hops
-----------------------------

The tile's tree stage in lane-11 found 2,061 hold endpoints and the routed tile
held 2,824 hold buffers. Grouping every scan flop by the clock gate above it,
on that run's tree database, showed where they came from. The gated sub-trees
arrived between 254 and 297 ps at the slow corner, but hops inside one sub-tree
took almost no buffers (0 on 127 hops in ``u_half_gate``, 1 on 180 in
``u_tree_gate``), while hops between sub-trees took one each, even between the
forwarding entries, whose means lie within 6 ps of each other. Two registers
on different gates share only the trunk, and the 5% derates act on the rest of
both clock paths, so it is the hop that costs the buffer, not the spread of the
means.

``flow/lib/scan_order.tcl`` now stitches the chains again once the tree is
built, in order of the clock gate of each flop and in bands of rows within a
gate, and cuts the order into the same four chains. Buffers left driving
nothing go through the resizer, which keeps the top's hierarchy whole. On the
tile::

    [INFO FLW-0043] Stitched the chains again by clock sub-tree: 19 hops between sub-trees, 67 buffers left unloaded removed.
    [INFO RSZ-0046] Found 379 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 350 hold buffers.

After the tree stage of lane-12, 49 hold buffers were on scan hops. Most of the
rest delay the issue inputs into the input registers, whose clock arrives after
the mean that the input delays refer to. We did not balance the gated sub-trees
with delay cells, because the hop count, not their spread, decided the buffer
count, and delay on a gate's branch would shift setup on every path it clocks.

Drop beside the keep-out
------------------------

The same run (lane-12) added a VDD strap on M5 just inside each side edge of
the core and centred the M5 pairs. The north-east corner, 0.596% in lane-11,
came down, but centring moved the VDD strap beside the keep-out from 1.1 um to
4.4 um west of it. The rows that end at the keep-out are fed from one side, and
sign-off failed there::

    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 0.61871 % (at most 0.6), 4.33 mV at _26586_ (17.523, 27.81)

The pairs are back where they were, with the side-edge straps kept (lane-13).

Setup and the flavour-swap ECO
------------------------------

lane-12 routed with -4.4 ps of setup at the slow corner on two paths from the
input registers into the array, each through RVT cells. A new stage,
``make eco-ifma_lane`` (``flow/lib/eco.tcl``), swaps RVT cells on the worst
paths for their LVT twins, which have the same footprint and pins, so no wire
moves and the extraction still holds::

    [INFO FLW-0060] Swapped 7 cells from RVT to LVT, worst setup slack 14.2 ps.

The tile's timing views came out byte for byte as before, so the top's build
on them was not disturbed.

Scan outputs seen from the top
------------------------------

The top's first routing on lane-12 showed each tile's ``scan_out[2]`` arriving
495 ps after the tile's clock pin at the slow corner, against some 330 ps for
a chain that ends near the pin. Chain 2 now ends at (62.9, 12.2) um, 65 um from
its pin, and the tile's 100 ps scan output budget let that wire go unbuffered.
The top then missed its 450 ps output budget by 25 ps after placement. The
tile's scan outputs now have 600 ps outside (``scan_output_budget``), so they
leave the tile within 208 ps of the mean clock arrival (lane-13).

Figures
-------

==============================  ===============  ===============  ===============
figure                          lane-11          lane-12          lane-13
==============================  ===============  ===============  ===============
commit                          3914a22          a036d80          decd76b
hold buffers, routed tile       2,824            860              857
cell area (um2)                 3,278.6          3,129.8          3,136.3
power, power-virus window (mW)  18.20            18.10            18.07
setup WNS, SS (ps)              +10.1            +14.2            +18.6
hold WNS, FF (ps)               +6.8             +7.2             +2.6
clock skew (ps)                 58.5             51.7             58.3
IR drop VDD / VSS               0.596% / 0.506%  0.619% / 0.519%  0.475% / 0.501%
verdict                         PASS (25)        FAIL (ir)        PASS (27)
==============================  ===============  ===============  ===============

lane-11 and lane-13 are clean-checkout release builds signed off with
``make -j2 signoff``. lane-13 ran in a checkout beside the locked limits, so its
lock check ran and passed (27 checks); lane-11's clone had none to compare. In
lane-13 the swap stage found setup already met and swapped nothing. Its worst
VDD drop moved to the north edge (3.32 mV at a clock buffer), and the worst VSS
drop, 3.51 mV, is the cell beside the keep-out that lane-11 also reported.
