Top placement
=============

The top was placed around the eight tiles with their views taken from the
placed tile (commit e149647, ``make place-ifma``). Before repair the slow
corner read WNS -761 ps and TNS -20,136 ps, mostly on the operand and result
wires that cross the south tile row. After repair and legalization::

    WNS 0.0
    TNS 0.0
    +1.9   u_issue/skid_valid -> u_forward/issue_acc_zero[7]   17 levels

Without fences the column registers drifted into the south port strip and the
channels. Exclusive fences over each column's slice of the spine, used during
global placement only, keep every ``u_column<c>`` cell in its own slice, and
the floorplan check confirms it by location. Kept through legalization, the
fences piled cells at their edges, so they are removed after global placement.

Hold at the fast corner is -56 ps (TNS -4,196 ps) with ideal clocks and no
hold repair, worst on ``axi_rst_n`` and the axi_clk scan chain, where the
30 ps alignment window gets no credit back before the tree is built. The tile
views come from an unrouted tile with a temporary clock tree, so every figure
here is an estimate.
