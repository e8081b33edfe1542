Top closure, second release build: layout faults, scan outputs, view limits and skew
=====================================================================================

Run top-11, the first release build attempt, failed on routing, DRC and LVS through two faults of the
routing stage, on six tile scan outputs, and on two of the project's own checks:
flat timing and flat skew. This record follows the fixes into two builds, both
from a clean checkout with their own build folders:

* top-12 (commit e979d84): the whole top again from floorplan, on the tile of
  lane-13 with its views written again (the tile's database is unchanged).
* top-13 (commit 284d8a5), the run that release 1.0 rests on: the routing stage and after again,
  on top-12's clock-tree stage, with larger buffers on the scan outputs and
  25 ps more setup at the tiles' clock pins. Both levels give SIGNOFF PASS.

Routing, DRC and LVS
--------------------

The fixes of 713129c were built for the first time in top-12: the routed top is
extracted in a session of its own, and the floorplan leaves the M9 supply pins
on their straps. Sign-off of top-12 then read::

    PASS  drc          ...  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    routing            rules: 0 violations; shorts: 0 shorts; opens: 0 of 22818 signal nets open
    lvs                shorts: 0 shorts; opens: 0 of 22820 nets open; gds/wires: 0 missing

``routing`` and ``lvs`` still failed, on their pending rows alone: the rows for
the Min_Area markers, the M9 short and the 11 missing M2 wires had nothing left
under them. The missing wires came with the dropped patches. The rows are gone.

The same in-session extraction still ran in the final stage. It wrote the same
SPEF as a session of its own (the clock trunk's net, 31.4 fF and 4,209 ohm, in
both), but the timing reported after it read the tiles' clock pins at 131 ps at
the slow corner against 254 ps at the end of routing, and showed 103 ps of hold
misses that sign-off did not. The final stage now extracts in a session of its
own and reads the SPEF back for each corner (35a943f).

Scan outputs
------------

In top-11 the worst scan output, from a north tile, ran 38 um along the spine
on M2 and M3 and then 84 um north on M3 (DEF of top-11, net ``net2006``), in the
1.1 um strip between the tile's obstruction (to 76.464 um of its 77.544 um
width) and its east edge. The global router's layer assignment takes the fewest
vias. The same clock-tree database, routed globally by hand both ways:

==================================  =============  ===========================
global route of top-11's tree       as before      -resistance_aware, 10% of nets
==================================  =============  ===========================
``scan_out[14]``                    -12.3 ps       +1.3 ps
worst setup                         -64.1 ps       -28.6 ps (no scan output)
M7 demand                           14.4%          16.7%
overflow                            0              0
==================================  =============  ===========================

The top now routes the worst tenth of its nets resistance-aware (08e4ab9). In
top-12 the scan outputs then ran on M7 over the tile, 106 to 107 um, with 64 to
74 um of M6 in the spine and the north strip, 2.3 kohm and 42 fF in all. Repair
on the global routes had seen them with 19 ps in hand; extracted, they missed::

    [INFO FLW-0051] ECO round 1: setup -44.9 ps, hold -20.8 ps, 17 slew violations on the extracted wires
    [INFO FLW-0050] ECO round 1: 377 cells added or resized, 754 nets routed again.
    [INFO FLW-0051] ECO round 2: setup -18.5 ps, hold 9.7 ps, 1 slew violations on the extracted wires
    [INFO FLW-0050] ECO round 2: 21 cells added or resized, 42 nets routed again.

and sign-off read -11.1 ps on five of them. The path was a BUFx4 at the tile's
edge (47.8 ps, 114 ps of slew into 42 fF) and the BUFx3 that repair left at the
port (130.5 ps with the wire). Repair sized the port buffer but never the
buffer at the tile's edge. The scan outputs now get a BUFx12 at the tile's edge
and a BUFx12f at the port before global routing (ff2eb20).

A tighter tile budget was tried first, in a tile build of its own: scan_out
within 150 ps of the tile's mean clock arrival instead of 208 ps. The tile's
clock-to-``scan_out[2]`` arc stayed where it was (386.5 against 383.2 ps at the
slow corner, rising), since lane-13 already met 208 ps with some 50 ps in hand,
and the scan enable's path through the output gates to ``scan_out`` had 75 ps
left, which repair then chased (-41.1 ps on the enable's tree in that build's
flow). The budget stays at 208 ps.

Tile view: slew and hold
------------------------

``write_timing_model`` gives each tile input its setup and hold as single
numbers and sets no slew limit. In top-11, at the slow corner, the tile inputs'
slews were (placement estimate of pins by 20 ps bins): 624 in 20 to 40 ps, 381
in 40 to 60, and some 390 above 80, up to 800 ps. Flat timing then read a scan
input 69.9 ps short, where a 230 ps slew took the tile's first buffer 193 ps.
The view's data inputs now carry ``max_transition : 80`` (08e4ab9), which
sign-off checks at the top (top-12: worst ``u_lane7/issue_valid``, 59.8 ps at
the slow corner, 0 pins over).

On hold, top-11's view read the tile inputs 13.7 to 14.3 ps better than flat
timing on the same paths (``u_lane7/issue_accumulator[6]``: +10.1 ps in the
view, -3.6 ps flat, fast corner). That is about the 10% between the early and
late derates over the tile's 140 to 150 ps of insertion at the fast corner. The
top's flow keeps 16 ps more hold uncertainty at the tiles' clock pins (a pin's
uncertainty replaces the clock's, so setup is set again to 25 ps); sign-off's
constraints are unchanged. Flat hold in top-12: +8.0 ps at fast, against -3.6
ps in top-11.

Flat skew
---------

One register made top-11's flat skew: ``u_forward/issue_from_entry[3]`` hung on
an upper net of the tree (``clknet_2_3__leaf_clk_regs``, among the leaf
buffers), 20 ps before every other register of the spine and 36 ps before the
mean. Without it the skew was 86.0 ps. The clock stage now moves any register
more than 25 ps from its clock's mean to a leaf within 40 um, as it did for
port registers (08e4ab9); in top-12 it moved that register (428.9 ps against a
mean of 468.3 ps). The top's own skew at the tree stage went from 65.7 to
33.5 ps at the slow corner, and flat skew to 68.1 ps.

Flat timing
-----------

In top-12 flat timing passes hold (+8.0 ps at fast) and shift, and fails func
setup at the slow corner by 28.7 ps, on scan inputs into the tiles' chains in
the functional mode (``scan_in[13]`` to ``u_lane3/input_multiplicand[14]``,
SI). Sign-off's own view passed the same class of path by 10.2 ps
(``scan_in[22]`` to ``u_lane5/scan_in[2]``), so the view reads these paths
about 39 ps better than flat timing does. The tile's data path from its pin to
SI is 140 ps of buffers, and its capture clock 225 ps of tree, both derated
inside the tile in flat timing and not in the view's single number. The next
step was a setup uncertainty at the tiles' clock pins in the top's flow, as for
hold, built in top-13.

Top-13
------

Top-13 ran the routing stage and after again on top-12's clock-tree stage, with
the larger scan-output buffers (ff2eb20) and 25 ps more setup at the tiles'
clock pins from routing on (ae9ba3f). Its build folder took the tile's stages
and the top's stages up to the clock tree from top-12's by their content keys,
since nothing they read had changed, and ``make -j2 signoff`` at 284d8a5 ran
the tile's sign-off again and the top from routing. The first detailed route
took 59 passes to clear a short on M6 between a net in the channel and
``u_lane0``'s obstruction at (82.87, 39.42) um; it ended with 0 violations. On
the flow's extraction, with the flow's margins at the tiles' pins::

    [INFO FLW-0051] ECO round 1: setup 8.9 ps, hold -15.5 ps, 19 slew violations on the extracted wires
    [INFO FLW-0050] ECO round 1: 353 cells added or resized, 705 nets routed again.
    [INFO FLW-0051] ECO round 2: setup 9.3 ps, hold 5.3 ps, 0 slew violations on the extracted wires

The worst scan output read +9.3 ps (``scan_out[18]``) against -44.9 ps at the
same point of top-12, and the second round had nothing to repair. Sign-off
gave SIGNOFF PASS with 29 checks (output setup +8.8 ps on the same path), and
the tile SIGNOFF PASS with 27. Flat timing of top-13 with the tile passed: func setup +4.9 ps at the slow corner, hold
+8.0 ps at the fast corner, shift at both; flat skew 73.4 ps.

Results
-------

==================================  ===============  ===============  ===============
figure                              top-11           top-12           top-13
==================================  ===============  ===============  ===============
sign-off                            FAIL, 22 pass    FAIL, 26 pass    PASS, 29
output setup, SS                    -28.4 ps (6)     -11.1 ps (5)     +8.8 ps
setup, SS (registers and inputs)    passes           +10.2 ps         +20.1 ps
hold WNS, FF / SS                   +5.8 / +10.0 ps  +7.8 / +10.5 ps  +3.4 / +11.5 ps
routing, DRC, LVS                   fail             pass             pass
IR drop VDD / VSS                   1.376 / 1.541%   1.277 / 1.530%   1.331 / 1.575%
power, power-virus window, TT       169.7 mW         170.2 mW         170.1 mW
top's clock skew / port skew, SS    -- / 15.4 ps     37.6 / 21.5 ps   -- / 19.6 ps
cell area (top's own)               2,957.6 um2      3,048.8 um2      3,063.9 um2
flat skew                           105.6 ps         68.1 ps          73.4 ps
flat timing, func setup / hold      -69.9 / -3.6 ps  -28.7 / +8.0 ps  +4.9 / +8.0 ps
combined drop at 1.25 times         2.70%            2.71% of 0.63 V  2.71% of 0.63 V
==================================  ===============  ===============  ===============
