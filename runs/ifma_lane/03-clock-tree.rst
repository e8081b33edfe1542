Tile clock tree
===============

The tree (``make cts-ifma_lane``) starts at the clock pin in the middle of the
north edge. The placer had put all 19 clock gates within a few microns of the
pin, because their enables come from the valid flops along the pin edge, so
the builder drives the gates and the ten free-running valid flops from a short
trunk, and each gate drives its own sub-tree of BUFx4 to BUFx12 buffers. Clock
wires are estimated on M5 (19 ohm/um) rather than the kit's clock default of
51 ohm/um. After the tree the constraints are read again with the tree marked
built, so the port budgets count from the mean register arrival.

The first hold repair found most of the tile failing::

    [INFO RSZ-0046] Found 2061 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -39.899 | -7871.283 | tree_valid$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Almost all of these are scan paths (one flop's QN straight into the next SI)
between sub-trees whose arrivals differ by up to 50 ps, and ``scan_en`` into
SE pins, whose minimum input delay of 0 counts from the mean arrival. We
repair hold with a 10 ps margin, since hold inside the tile reads 4 to 6 ps
worse in flat timing. The buffers took the cell area from 2,937 to 3,263 um2.
What is left after the second round is two ``scan_en`` to SE endpoints at
-2.4 ps. Sign-off holds ``scan_en`` constant in both modes, so those paths
are timed only in the flow.

The gated branches are not balanced evenly. The merge gate's registers see the
clock about 244 ps after the pin and the compressor tree's about 296 ps (slow
corner, late derate), so the registers spread over 52 ps, or 89 ps between
early and late latency with the 5% derates. The port registers (inputs near
290 ps, the output register near 253 ps) lie within 30 ps of the mean of
259 ps.

===========================  ==============  ===========
figure                       placement       clock tree
===========================  ==============  ===========
setup WNS, SS (ps)           0.0 (ideal)     +12.7
setup TNS, SS (ps)           0.0             0.0
hold WNS, SS / FF (ps)       not run         -2.4 / -0.9 (``scan_en`` only)
mean insertion, SS / FF      ideal           259 / 148 ps
latency spread, SS (ps)      ideal           207 to 296
worst clock-pin slew (ps)    ideal           50.5
cell area (um2)              2,937           3,263
utilization                  52.84%          58.70%
===========================  ==============  ===========

Not run here: routing, extraction and sign-off. The clock-pin slew is the
worst over the slow and fast corners, since the typical corner is not loaded
in the flow.
