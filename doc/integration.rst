================================
Mullingar-IFMA integration notes
================================

Mullingar-IFMA (``ifma``) is the packed 52-bit integer multiply-accumulate unit of
the server core. It accepts one op in every ``clk`` cycle at 1.2 GHz, multiplies
the low 52 bits of the eight 64-bit elements of two 512-bit sources, adds the low
or high half of each product to a third source and returns the result seven
cycles later. The block is 350.676 x 191.970 um (67,319.3 um2), with its core one
0.27 um row inside the die edge. It contains eight hardened lane tiles
(``ifma_lane``, 77.544 x 77.220 um, ``u_lane0`` to ``u_lane7``) in two rows of
four. The north row is mirrored (MX), so every tile's pin edge faces the 25.11 um
spine between the rows, which holds the operand registers, the forwarding control
and the AXI4-Lite registers. Strips about 6 um deep along the south, west and north
edges hold the port buffers. Signals use M1 to M7 (the tiles route up to M6 and the
top on M2 to M7). M8 and M9 carry only the power mesh, and the M9 straps are the
block's supply pins. Setup is timed at the slow corner (SS, 0.63 V, 100 C).


Pins
====

Every port is on the south, west or north edge, and the east edge has none. The
budgets below are the external delays of the top's functional constraints. They
count from the mean clock arrival at the block's own port registers, so the
block's clock insertion delay is not part of them (see Clocks). The minimum
external delay is 0 on every port, so each input must cover its register's hold
time inside. The constraints drive every input from a BUFx4_ASAP7_75t_R and load
every output with 10 fF. In the ``shift`` mode every port has 3,000 ps in and out
against 10 ns clocks.

A pin that would stand under a supply strap of its own layer is moved a few tracks
along its edge, so the positions below are those of the even spread to within a
few tracks. Element e of a 512-bit bus is bits 64e+63 to 64e.

Operands and results
--------------------

These are on the south edge, on M3, M5 and M7 in turn. Each element's bits stand
under its tile's column (column c holds elements 2c and 2c+1), in the order of the
tile pins they feed or come from, with the column's two elements side by side.
Column c spreads its 512 pins (521 in column 0) from x = 1.62 + 87.264c um to
x = 88.884 + 87.264c um. ``result_valid`` and ``result_tag`` stand at the west end
of column 0.

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 14 42

   * - Port
     - Dir
     - Clock
     - Budget (ps)
     - Note
   * - ``op_multiplicand[511:0]``
     - in
     - ``clk``
     - 375
     - Bits 63:52 of each element are not read
   * - ``op_multiplier[511:0]``
     - in
     - ``clk``
     - 375
     - Bits 63:52 of each element are not read
   * - ``op_accumulator[511:0]``
     - in
     - ``clk``
     - 375
     -
   * - ``result_valid``, ``result_tag[7:0]``
     - out
     - ``clk``
     - 420
     - West end of the edge
   * - ``result_data[511:0]``
     - out
     - ``clk``
     - 420
     -

Handshake, clocks and resets
----------------------------

These are on the west edge, on M4 and M6 in turn at a pitch of 0.384 um (eight M4
tracks). From the south they run ``op_valid``, ``op_ready``, ``op_high``,
``op_forward``, ``op_mask``, ``op_tag``, ``rst_n``, ``scan_en``, ``clk``,
``axi_clk``, ``axi_rst_n`` and then the AXI4-Lite ports. ``clk`` stands on the
spine's centre line, at about y = 96.0 um on M4, with ``axi_clk`` next to it on
M6. The 123 west pins span y from about 87.3 to 134.6 um.

.. list-table::
   :header-rows: 1
   :widths: 38 6 10 12 34

   * - Port
     - Dir
     - Clock
     - Budget (ps)
     - Note
   * - ``clk``
     - in
     -
     -
     - Core clock, 833 ps
   * - ``axi_clk``
     - in
     -
     -
     - ``clk`` divided by two, 1666 ps
   * - ``rst_n``
     - in
     - ``clk``
     - 450
     - Synchronous, active low
   * - ``axi_rst_n``
     - in
     - ``axi_clk``
     - 667
     - Synchronous, active low
   * - ``scan_en``
     - in
     - ``clk``
     - 3,000 in ``shift``
     - Held at 0 in functional mode, where it is not timed
   * - ``op_valid``, ``op_high``, ``op_forward``, ``op_mask[7:0]``,
       ``op_tag[7:0]``
     - in
     - ``clk``
     - 450
     -
   * - ``op_ready``
     - out
     - ``clk``
     - 450
     -

AXI4-Lite
---------

The slave is on the west edge north of the clocks, on M4 and M6 in turn. Every
AXI port has 667 ps in and out against ``axi_clk``. There is no ``awprot`` or
``arprot``.

.. list-table::
   :header-rows: 1
   :widths: 16 34 34 16

   * - Channel
     - Inputs
     - Outputs
     - Not used
   * - Write address
     - ``axi_awvalid``, ``axi_awaddr[7:0]``
     - ``axi_awready``
     - ``axi_awaddr[1:0]``
   * - Write data
     - ``axi_wvalid``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - ``axi_wready``
     - ``axi_wdata[31:8]``, ``axi_wstrb[3:1]``
   * - Write response
     - ``axi_bready``
     - ``axi_bvalid``, ``axi_bresp[1:0]``
     - ``axi_bresp[0]`` is always 0
   * - Read address
     - ``axi_arvalid``, ``axi_araddr[7:0]``
     - ``axi_arready``
     - ``axi_araddr[1:0]``
   * - Read data
     - ``axi_rready``
     - ``axi_rvalid``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - ``axi_rresp[0]`` is always 0

Scan ports
----------

The scan ports are on the north edge, on M5 and M7 in turn, spread from x = 6.48 to
345.816 um. Each tile's eight scan pins stand over its column, the top's ``clk``
chains are spread evenly along the edge and the ``axi_clk`` chain stands at the
west end.

.. list-table::
   :header-rows: 1
   :widths: 34 6 12 20 28

   * - Port
     - Dir
     - Clock
     - Budget in ``func`` (ps)
     - Budget in ``shift`` (ps)
   * - ``scan_in[46:0]``
     - in
     - ``clk``
     - 450
     - 3,000
   * - ``scan_out[46:0]``
     - out
     - ``clk``
     - 450
     - 3,000
   * - ``scan_in[47]``, ``scan_out[47]``
     - in, out
     - ``axi_clk``
     - 450
     - 3,000


Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Source
   * - ``clk``
     - 833 ps (1.2 GHz)
     - 10 ns
     - Core clock
   * - ``axi_clk``
     - 1666 ps (600 MHz)
     - 10 ns
     - ``clk`` divided by two outside the block

Every rising edge of ``axi_clk`` must fall on a rising edge of ``clk``. The
constraints define both clocks at their pins in phase and time the paths between
them as synchronous paths, so there is no synchronizer inside. The chip must hold
the rising edges at the two pins within 30 ps of each other, in either order.
That window is added to the uncertainty of the paths between the two clocks only,
in both directions and both modes, which gives 55 ps for setup (25 + 30) and 38 ps
for hold (8 + 30). A crossing is then left with 833 - 55 = 778 ps. The AXI ports
are not charged with the window, because the AXI master outside runs on the same
``axi_clk``. Every other path has 25 ps of setup and 8 ps of hold uncertainty and a
5% derate, early and late.

Inside, ``clk`` runs as a buffered trunk from its pin along the spine to the
spine's centre, where it splits into a balanced tree to the eight tile clock pins.
The spine's own register tree is delayed at the pin until its registers see the
clock when the tiles' registers do, and the small ``axi_clk`` tree at the west end
is delayed to the same arrival. Because the port budgets count from the mean
arrival at the port registers, the chip's tree must treat each clock pin as a sink
with the block's insertion delay, so that the core's registers and the block's
port registers see an edge together.

The insertion figures below are mean register clock arrivals from the clock pin,
as sign-off measured them in the build of commit 523bcb5 (runs top-18 and
lane-21). The port budgets of the top count from the top's figure.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - ``clk``, the top's registers
     - 449.0 ps
     - 330.8 ps
     - 264.0 ps
     - top-18
   * - ``axi_clk``, the top's registers
     - 463.6 ps
     - 340.3 ps
     - 267.3 ps
     - top-18
   * - ``clk``, tile alone, from its own clock pin
     - 250.1 ps
     - 182.5 ps
     - 145.0 ps
     - lane-21


Resets and the scheduler
========================

Both resets are synchronous and active low, taken only while their clock runs, and
registered once inside before they act. Either domain can be reset while the
other's clock keeps running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
   * - ``axi_rst_n``
     - ``axi_clk``
     - 4 ``axi_clk`` cycles (8 ``clk`` cycles)

Both resets must be applied after power-up, because ``op_ready`` depends on the
issue hold bit, which only the AXI reset sets to a known value. A scan shift
leaves every register at an arbitrary value, so both resets must be applied
after it, as after power-up. The core reset
leaves the AXI registers alone, and the AXI reset leaves the op port alone. An op
dropped by a core reset never writes its destination, and the core must treat it
as not executed. With no hold, if s is the first edge at which ``rst_n`` is
sampled low, ops accepted at edge s - 7 or earlier complete and ops accepted from
edge s - 6 on are dropped. The behaviour of each reset is given in the
Mullingar-IFMA interface specification, section Resets.

The scheduler and the core must keep these rules, which the Mullingar-IFMA
interface specification gives in full under Integration requirements:

1. A result is visible through the core's bypass to an op accepted at edge a + 9 or
   later, where a is the edge at which its own op was accepted.
2. ``op_forward`` is 1 when the newest value of register ``op_tag`` is the result of
   an op that this unit accepted and that the source read producing
   ``op_accumulator`` did not see, and 0 otherwise. A write to the register by any
   other instruction, or by the core's other IFMA unit, makes it 0. With no hold it
   is 1 only when the newest writer of ``op_tag`` was accepted at one of the eight
   edges just before. The operands and ``op_forward`` of an op must agree in the
   cycle in which it is accepted.
3. ``FWD_DEPTH`` must be at least the latency plus one, which is 8 with the latency
   of 7 and the bypass of rule 1. A bypass k cycles later than rule 1 needs a depth
   of 8 + k. The block is built with ``FWD_DEPTH`` 12 (``ID`` register bits 7:0), so
   it covers a bypass up to four cycles later.
4. ``op_ready`` falls only during a core reset and while the issue hold bit of
   ``CONTROL`` is set, never for forwarding. ``op_valid`` and the payload need not
   stay stable while it is low, and only an op present at an accepting edge counts.
5. ``result_valid`` has no ready, so the register file must take every result. With
   no hold it is high in exactly the cycle after edge a + 7.


Power
=====

Bumps stand on a 50 um grid of 7 columns by 4 rows, centred on the block, with VDD
and VSS alternating in both directions (14 bumps on each net, VDD at the south-west
corner). Their centres are at x = 25.3 + 50i um (i = 0 to 6) and y = 21.0 + 50j um
(j = 0 to 3). Each bump is a 16 um pad on M9 that covers at least one M9 strap of
its own net.

.. list-table::
   :header-rows: 1
   :widths: 14 14 42 30

   * - Layer
     - Direction
     - Use
     - Width and pitch per net (um)
   * - M1, M2
     - along the rows
     - Rails of the 0.27 um rows, in the tiles and the top's own rows
     - 0.018
   * - M5
     - vertical
     - Straps in the tiles and the top's own rows
     - 0.12 every 5.4
   * - M6
     - horizontal
     - Straps, and the tiles' supply pins
     - 0.288 every 5.4
   * - M7
     - vertical
     - Straps over the whole block, landing on the tiles' M6 pins 1.818 um (VDD)
       and 5.454 um (VSS) into each tile, then every 7.272 um
     - 0.544 every 7.272 (12 to the 87.264 um column pitch)
   * - M8
     - horizontal
     - Mesh over the whole block
     - 2.0 every 6.08
   * - M9
     - vertical
     - Mesh over the whole block, supply pins, bump pads
     - 2.0 every 6.08

The limit is a static drop of 3% on VDD and on VSS at 1.25 times the power-virus
power, at every instance. A cell in a tile sees the top's drop at its tile's
landings plus the tile's own drop, so the two levels share the 3%, and the top,
which carries the current of all eight tiles from the bumps, takes three quarters.
Sign-off solves each level's grid at the kit's nominal 0.7 V with 1.0 times the
workload's power, so its limits are the shares divided by 1.25. Timing is signed at
0.63 V, so the combined drop at 1.25 times is also held to 3% of 0.63 V, which is
18.9 mV on each rail. The derivation is in the Mullingar-IFMA specification,
section IR drop split.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at 1.25 times
     - Limit at 1.0 times, of 0.7 V
     - Same in mV
   * - ``ifma_lane``
     - 0.75%
     - 0.6%
     - 4.2 mV
   * - ``ifma``
     - 2.25%
     - 1.8%
     - 12.6 mV
   * - Both, added at 1.25 times
     - 3.0%, and at most 18.9 mV
     -
     -

Power and current
-----------------

These figures come from the build of commit 523bcb5, runs lane-21 and top-18,
through the worst-drop table that ``make ir-maps`` writes
(``runs/ir/``).

.. list-table::
   :header-rows: 1
   :widths: 44 32 24

   * - Figure
     - Value
     - Run
   * - Power, power-virus window, TT, one tile
     - 18.33 mW
     - lane-21
   * - Power, power-virus window, TT, block with eight tiles
     - 173.32 mW
     - top-18
   * - Current per rail at 0.7 V, one tile
     - 26.18 mA
     - lane-21
   * - Current per rail at 0.7 V, block
     - 247.61 mA
     - top-18
   * - Worst bump, VDD
     - 26.20 mA, 32.75 mA at 1.25 times
     - top-18
   * - Worst bump, VSS
     - 26.01 mA, 32.51 mA at 1.25 times
     - top-18
   * - Drop at 1.0 times, tile, VDD and VSS
     - 3.42 mV (0.489%) and 3.40 mV (0.486%)
     - lane-21
   * - Drop at 1.0 times, top, VDD and VSS
     - 9.42 mV (1.346%) and 10.49 mV (1.498%)
     - top-18
   * - Drop at 1.25 times, levels added, VDD and VSS
     - 12.13 mV and 17.12 mV (2.72% of 0.63 V)
     - lane-21 and top-18

Percentages are of 0.7 V unless stated. The worst clock buffer of each rail has a
line of its own in the worst-drop table.


Monitor keep-out
================

Each tile carries a 10 x 10 um keep-out for the chip's voltage-droop and thermal
monitor. In the tile's own frame, with the pin edge to the north, its centre lies
at 0.30 of the tile width from the west side and 0.65 of the depth from the pin
edge, at (23.263, 27.027) um, so the box spans x from 18.263 to 28.263 um and y
from 22.027 to 32.027 um. The box is a hard placement blockage, the tile's rows
stop at its edges, and M1 to M4 are obstructed over it, so it holds no cell, tap,
rail or wire below M5.

The abstracts stay obstructed over each whole tile. The tile's abstract obstructs
M1 to M6 over the tile (x from 0.493 to 76.464 um, y from 1.057 um to the pin
edge), and the block's abstract obstructs M1 to M9 over its whole outline. An
opening on M1 to M4 would give the chip nothing usable. The block's footprint is
its whole outline, so the chip can place nothing in the box, and no supply
reaches the box, because the rails stop at its edges and M5 to M9 above it
belong to the block. The monitor is therefore placed and connected inside the
block, by a change of the block once the monitor's views and pin list are
delivered. The boxes and what lies over them are given here for that change.

Boxes in the block
------------------

In the north row the tile is mirrored (MX), so the box keeps its distance from
the pin edge, which faces south there, and only its y changes. A point (x, y) of
the tile's frame lies at (X + x, Y + y) in the block when the tile's lower-left
corner is at (X, Y) and it is placed R0, and at (X + x, Y + 77.220 - y) when it is
placed MX. The table gives the corners and the boxes in the block's frame, in um.

.. list-table::
   :header-rows: 1

   * - Tile
     - Row
     - Orientation
     - Lower-left corner
     - x1
     - y1
     - x2
     - y2
   * - ``u_lane0``
     - south
     - R0
     - 6.480, 6.210
     - 24.743
     - 28.237
     - 34.743
     - 38.237
   * - ``u_lane1``
     - north
     - MX
     - 6.480, 108.540
     - 24.743
     - 153.733
     - 34.743
     - 163.733
   * - ``u_lane2``
     - south
     - R0
     - 93.744, 6.210
     - 112.007
     - 28.237
     - 122.007
     - 38.237
   * - ``u_lane3``
     - north
     - MX
     - 93.744, 108.540
     - 112.007
     - 153.733
     - 122.007
     - 163.733
   * - ``u_lane4``
     - south
     - R0
     - 181.008, 6.210
     - 199.271
     - 28.237
     - 209.271
     - 38.237
   * - ``u_lane5``
     - north
     - MX
     - 181.008, 108.540
     - 199.271
     - 153.733
     - 209.271
     - 163.733
   * - ``u_lane6``
     - south
     - R0
     - 268.272, 6.210
     - 286.535
     - 28.237
     - 296.535
     - 38.237
   * - ``u_lane7``
     - north
     - MX
     - 268.272, 108.540
     - 286.535
     - 153.733
     - 296.535
     - 163.733

The table and the contents below were made by ``scripts/keep_out_table.tcl`` from
the databases of runs top-14 and lane-18 (commit 0de0696, release 1.1); run again
on those of top-17 and lane-20 (commit 4f2ec49), it wrote the same report, and on
those of top-18 and lane-21 (commit 523bcb5) it passed with the counts and
positions given here. The script takes the
hard blockage from the tile's database, moves it by the origin and orientation of
each tile instance in the top's database, and lists every shape of either
database that overlaps a box. It also checks that the box in the tile holds no
cell and no shape on M1 to M4, and its report ends with ``FAIL`` if it does. It
reads the final databases under ``build/`` unless ``TILE`` and ``TOP`` name
others, and takes about a minute::

    REPORT=build/checks/keep_out.txt openroad -exit -no_init -threads 2 scripts/keep_out_table.tcl

What lies over a box
--------------------

The tile's layers are the same over every box, and their positions are given in
the tile's own frame. The top's M7 straps land at the same place in every tile,
since twelve M7 pitches make one column pitch, so they are given in the tile's
frame too. The M8 and M9 mesh does not repeat with the columns, and its straps
are given in the block's frame. A strap counts when any part of it lies over the
box.

.. list-table::
   :header-rows: 1
   :widths: 12 8 62 18

   * - Layer
     - Level
     - Over each box
     - Follows signal routing
   * - M1 to M4, V0 to V4
     - tile
     - Nothing. The box holds no cell, rail, wire or via, and no via reaches down
       from M5.
     - No
   * - M5
     - tile
     - VDD straps at x = 22.572 and 27.972 um and VSS straps at x = 19.872 and
       25.272 um, 0.12 um wide, every 5.4 um on each net, along the whole depth
       of the tile. Signal wires of 142 nets, 74 of them straight across.
     - The signal wires
   * - M6
     - tile
     - VDD straps at y = 22.410 and 27.810 um and VSS straps at y = 25.110 and
       30.510 um, 0.288 um wide, every 5.4 um on each net, across the whole
       width of the tile. These are the tile's supply pins, joined to the M5
       straps by four via arrays on each net inside the box. Signal wires of 99
       nets, 31 of them straight across, and 113 signal vias to M5.
     - The signal wires
   * - M7
     - top
     - A VDD strap at x = 23.634 um and VSS straps at x = 19.998 and 27.270 um,
       0.544 um wide, every 7.272 um on each net. They land on the tile's M6
       pins inside the box through two via arrays on VDD and four on VSS. No
       signal wire of the top crosses any box.
     - The signal wires
   * - M8
     - top
     - Horizontal mesh, 2.0 um wide, every 6.08 um on each net, two straps of
       each net over every box. Over the south row VDD lies at y = 32.19 and
       38.27 um and VSS at 29.15 and 35.23 um. Over the north row VDD lies at
       y = 153.79 and 159.87 um and VSS at 156.83 and 162.91 um.
     - No
   * - M9
     - top
     - Vertical mesh and the block's supply pins, 2.0 um wide, every 6.08 um on
       each net, two straps of each net over every box. VDD lies at x = 26.11
       and 32.19 um over ``u_lane0`` and ``u_lane1``, 111.23 and 117.31 um over
       ``u_lane2`` and ``u_lane3``, 202.43 and 208.51 um over ``u_lane4`` and
       ``u_lane5``, and 287.55 and 293.63 um over ``u_lane6`` and ``u_lane7``.
       VSS lies at x = 29.15 and 35.23, 114.27 and 120.35, 199.39 and 205.47,
       and 290.59 and 296.67 um over the same pairs.
     - No

In all, 171 signal nets of the tile pass over the box on M5 or M6. Two of them
are clock nets: the root net of the array's gated clock (``clknet_0_array_clock``)
and the trunk of one spare flop's clock tap (``clk_spare_tap4_trunk``). A
monitor that is sensitive to coupling from a clock edge must allow for them.

A monitor in the box can take VDD from the tile's M5 straps at x = 22.572 and
27.972 um or its M6 straps at y = 22.410 and 27.810 um, and VSS from the M5 straps
at x = 19.872 and 25.272 um or the M6 straps at y = 25.110 and 30.510 um, all in
the tile's frame. The top's M7 lands on those M6 straps inside the box, so each
net is fed right beside the monitor. The change of the block places the monitor
in the box, joins its supply pins to these straps and routes its signal pins as
its pin list requires.

No spare can stand in the box, because the blockage keeps it out, and the
figures above are from the build with spares. The boxes, the empty M1 to M4 and
every strap above do not depend on the routing. The signal wires on M5 and M6 in
the tile follow it, so their counts must be taken again with the script after any
change of the tile, a metal-only fix included.


Scan
====

Every flop is a scan flop (SDFH), and the block has 48 chains, each with its own
``scan_in`` and ``scan_out`` bit. No chain mixes clock domains.

.. list-table::
   :header-rows: 1
   :widths: 28 36 12 24

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Clock
     - Flops per chain
   * - 4t+3 to 4t, for t = 0 to 7
     - Chains 0 to 3 of tile ``u_lane<t>``
     - ``clk``
     - one of 749, three of 748
   * - 46 to 32
     - The top's ``clk`` chains 0 to 14
     - ``clk``
     - 301 or 300
   * - 47
     - The top's ``axi_clk`` chain
     - ``axi_clk``
     - 64

The chain lengths are from the scan shift simulation of runs lane-21 and top-18
(commit 523bcb5), and they count the spare flops. The tile's 2,993 flops
(2,977 and 16 spares) form four chains of 748 or 749. The top's own chains split
its 4,511 ``clk`` flops (37 of them spares) 15 ways, 300 or 301 each, and its 64
``axi_clk`` flops (one spare) form one chain. The longest chain takes 749 shift
cycles, 7.49 us at 100 MHz. SDFH has only an inverting output, so a chain of odd
length returns its input inverted.

In the ``shift`` mode ``scan_en`` is 1 and both clocks run at 10 ns (100 MHz), in
phase. The ports keep their 3,000 ps budgets (see Pins), against ``axi_clk`` for
the AXI ports and bit 47 and against ``clk`` for the rest. Uncertainty and
derates are those of the functional mode, with the 30 ps window between the clocks
as before. The clock gates have their test enable tied to ``scan_en``, so every
gated register shifts. The shift constraints leave ``scan_en`` free, so its paths
to every scan flop, clock gate and ``scan_out`` gate, and every register behind a
clock gate, are timed in that mode. In functional mode ``scan_en`` must be 0,
and each ``scan_out`` bit is then held low by a gate with ``scan_en`` at its
port.

The flow swaps the flops for scan flops after the floorplan and stitches the chains
by location after placement. Once the clock tree is built it stitches each
domain's flops again in order of the clock gate whose sub-tree clocks them, keeping
the ports and lengths, so a chain leaves a sub-tree only a few times and few
scan hops need hold buffers. The chain order is therefore fixed only in the
routed netlist, and the hand-off views contain no separate scan description, so
test patterns must take the order from the Verilog netlist.


Hand-off views
==============

The views are built by ``make handoff`` after ``make signoff``, from a clean
checkout, into one folder per level, ``build/handoff/ifma/`` for the block and
``build/handoff/ifma_lane/`` for the tile.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The layout
   * - LEF
     - The abstract
   * - Liberty
     - Timing models at the slow, typical and fast corners. Each data input
       carries ``max_transition : 80`` (ps): the model gives its setup and hold
       as single numbers, taken at the slew of the block's own constraints, so
       they hold only for slews near it. The numbers also leave out the derates
       on the block's own clock: the top's flow keeps 25 ps more setup and
       16 ps more hold at the tiles' clock pins.
   * - Verilog
     - The netlist, with and without supply connections
   * - SPEF
     - Extracted parasitics, one file per corner
   * - SDC
     - Constraints, one file per mode (``func`` and ``shift``)
   * - IR
     - The IR drop maps and the worst-drop table
   * - Spares
     - ``LEVEL_spares.csv``: every spare cell with its group, cell and place
       (see Spare cells and metal-only fixes)

Read first the README's Targets and results and ``signoff/pending``, which give
the state of the last sign-off runs and what is still open. Then take the
functional SDC and the slow Liberty for the port budgets and the clock arrival,
the LEF abstract for the floorplan, and the IR maps with the worst-drop table for
the supply.


Spare cells and metal-only fixes
================================

Both levels carry groups of spare cells, so that a logic fix found late can be
made in the metal and via layers alone. A group is one run of cells side by side
in one row, about 4.6 um long. The tile holds 16 groups in four rows of four
across the core. Its first row stands inside the pin-edge band at half the band's
depth, beside the port registers, the merge and the forwarding loop's selects,
and the other three rows share the depth below. The top holds 38 groups: six
along the centre line of each column's spine slice (about 15 um apart), two at the
spine's west end, one in the south and one in the north strip beside each column,
and four in the west strip, where the handshake and AXI registers sit by their
pins (one group for every 30 um or part of it that those registers span). The
kit's xp cells are left out, as everywhere in the design, so a group is 4.6 um
long rather than the 3.8 um that the smallest cells would give.

Every group holds the same cells, all RVT. Each is named ``spare<GG>_<role>``, GG
being the group's two-digit number from 00, and at the top a tile's spares read
``u_lane3/spare07_aoi22``. Other cells may use the same masters, so spares are
found by name.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Role
     - Cell
     - Connections
   * - ``nand2``, ``nor2``, ``inv0``, ``inv1``, ``buf``, ``aoi22``, ``oai22``,
       ``xor2``
     - NAND2x1, NOR2x1, INVx1 (two), BUFx2, AOI22x1, OAI22x1, XOR2x1
     - Inputs held by the group's ties, output open. Fixed and dont_touch.
   * - ``flop``
     - SDFHx1
     - Clock pin on the ungated clock of the nearest register (``clk``, or
       ``axi_clk`` beside the AXI registers), D tied low, SI and SE on a scan
       chain, QN driving the next SI. Fixed, but not dont_touch, so the tree
       builder can take it as a sink.
   * - ``tiehi``, ``tielo``
     - TIEHIx1, TIELOx1
     - Hold the group's spare inputs. Fixed and dont_touch.

The spare flops are stitched into the chains like any other flop, so they appear
in the chain lists of the netlist and count in the chain lengths. They come off
the clock before the tree is built and are hung on the finished tree in the clock
stage of each level. On the builder's tree they were balanced poorly: at the top
every spine register sits behind a column clock gate, and the spare flops pulled
the tree of the free-running registers across the die (skew at the slow corner
from 33 to 182 ps), and in the tile eleven of them shared one leaf buffer across
the core, with 63.9 ps of clock-pin slew at the typical corner against 60 ps. The
flops within 30 um of each other share a tap, a buffer beside the nearest ungated
clock net that arrives at least 40 ps before the mean and one at the flops'
centre, and delay buffers at the centre bring them to within about 15 ps of the
mean arrival. The clock stage's log lists each tap with its flops and their
arrivals (``FLW-0076``).

A fix takes the spares nearest to the logic it changes. The chosen inputs are
disconnected from their tie, and they and the spare's output are connected to the
logic by new wires. A spare flop is used the same way, with its D taken from the
tie and its QN wired to the logic. It already hangs on the finished clock tree,
so the fix adds no sink there, and its chain stays as it is unless the fix needs
the flop's scan path. Note that a fix inside a tile changes the one tile layout,
and so all eight tiles.

Such a fix changes only the metal and via layers from V0 and M1 upward. The base
layers (wells, diffusion, gate and the cells' own layers) stay as released, and
every cell keeps its place. Sign-off judges the fix with its ``frozen`` check,
set up with the level's released final database as the start and told to keep
the base layers.

The hand-off lists each level's spares in ``build/handoff/LEVEL/LEVEL_spares.csv``
(``ifma_lane_spares.csv`` and ``ifma_spares.csv``), one line a cell with its
instance, cell, group, lower-left corner in the level's own frame (``x_um``,
``y_um``) and orientation. A tile's list is in the tile's frame, and its place in
the block follows from the tile's origin and orientation, as for the keep-out.
This release makes no fix, so every spare stands as the flow placed it.


Open items
==========

Release 1.0 passes sign-off at both levels (lane-13 and top-13, commit 284d8a5),
and the project's own checks pass on the same build. It holds no spares. Its
verdicts were given with ``scan_en`` held at 1 in the ``shift`` mode, which left
``scan_en``'s own paths and the registers behind the clock gates untimed there.

The build of commit 523bcb5 (runs lane-21 and top-18) holds release 1.1's spare
cells and passes sign-off at both levels with ``scan_en`` free in the ``shift``
mode, and every own check passes on it: flat timing +4.1 ps of setup and +4.6 ps
of hold, flat skew 78.3 ps. The hand-off was built from it. Release 1.1 is not
released. The figures in this document are from top-18 and lane-21 unless a run
is named. ``signoff/pending`` is empty.

Flat setup on the scan inputs into the tiles holds only +4.1 ps, and nine spare
flops in the strips arrive up to 58.6 ps after the mean of the top's other
registers (``spare30_flop``, 538.3 ps at the slow corner), before the tiles'
latest registers, so they do not set flat skew.

The monitor is not placed in either release. It goes into the boxes given under
Monitor keep-out by a change of the block, once its views and pin list are
delivered.
