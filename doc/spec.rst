============================
Mullingar-IFMA specification
============================

Mullingar-IFMA is the packed 52-bit integer multiply-accumulate unit of a server
core. An op multiplies the low 52 bits of each of the eight 64-bit elements of
two 512-bit sources, keeps the low or the high 52 bits of each 104-bit product,
and adds that half to the same element of a third 512-bit source, the
accumulator. The unit accepts one op in every cycle at 1.2 GHz and returns its
result seven cycles later. It is built in ASAP7 and closed at the slow corner
(SS, 0.63 V, 100 C).

Each element has its own lane tile, a hardened block that contains a 53x53
Booth array, the half select, the carry-save accumulate and its part of the
forwarding buffer. The top contains the operand staging spine with a one-entry
skid buffer, the handshake with the scheduler, the forwarding table and a small
AXI4-Lite register block. The forwarding buffer keeps the latest accumulators of
recent destination tags in carry-save form, so a dependent accumulate can issue
in the very next cycle.

What is seen at the ports and registers, cycle by cycle, is specified in the
Mullingar-IFMA interface specification. This document describes the design
behind it.


Levels and names
================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Cell ceiling
   * - Top
     - ``ifma``
     - 1
     - 15,000 of its own
     - 30,000
   * - Lane tile (hardened)
     - ``ifma_lane``
     - 8, ``u_lane0`` to ``u_lane7``
     - 28,000 each
     - 56,000

Tile ``u_lane<e>`` computes element e. For placement the top's own logic is
grouped into four column slices, ``u_column0`` to ``u_column3``, where column c
carries elements 2c and 2c+1, and three blocks at the west end of the spine:

- ``u_issue`` holds the handshake, the skid and issue control and the result
  control pipeline.
- ``u_forward`` holds the forwarding table.
- ``u_axi`` holds the AXI4-Lite registers.

The cell ceilings only guard against a runaway synthesis, since synthesis
settings alone move the count by half. We track the planned counts with our own
cell report.

The one sizing parameter is ``FWD_DEPTH``, the number of forwarding entries. It
is defined once, as ``IFMA_FWD_DEPTH`` in ``rtl/ifma_config.vh``, and is the
default of the ``FWD_DEPTH`` parameter of both modules. The top instantiates the
tiles without a parameter override, because a hardened block must be its RTL as
instantiated. ``FWD_DEPTH`` must lie between 4 and 12 and be at least the latency
plus one (see Forwarding below), which leaves 8 to 12 at a latency of 7. The
first synthesis of the tile, at a depth of 8, gave 16,215 cells, so the depth
was set once to 12, the allowed value that comes nearest 28,000 cells.


Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Source
   * - ``clk``
     - 833 ps (1.2 GHz)
     - 10 ns
     - Core clock, a quarter of the DDR5-4800 transfer rate
   * - ``axi_clk``
     - 1666 ps (600 MHz)
     - 10 ns
     - ``clk`` divided by two outside the block

Both clocks are ports, so either domain can be reset while the other's clock
keeps running. Every rising edge of ``axi_clk`` coincides with a rising edge of
``clk``. The constraints define ``axi_clk`` at its port in phase with ``clk`` and
time the paths between the domains as synchronous paths, so no synchronizer is
needed. The worst case is one ``clk`` period in either direction. A path from an
``axi_clk`` flop is captured at the next ``clk`` edge, and a path launched by a
``clk`` flop at the edge between two ``axi_clk`` edges is captured at the next
``axi_clk`` edge.

The chip must hold the rising edges at the ``clk`` and ``axi_clk`` pins within
30 ps of each other. The constraints add this window to the uncertainty of the
paths between the two domains (55 ps for setup and 38 ps for hold), in every
mode, and leave the AXI ports alone, since the AXI master outside runs on the
same ``axi_clk``. A path between the domains is then left with 833 - 55 =
778 ps. Setup uncertainty is 25 ps and hold uncertainty 8 ps on every clock in
every mode.

Resets
------

``rst_n`` belongs to ``clk`` and ``axi_rst_n`` to ``axi_clk``. Both are
synchronous and active low, and each is registered once at its port (``rst_q``
and ``axi_rst_q``, active high) before it fans out. Every ready output, and
``axi_bvalid`` and ``axi_rvalid``, is the AND of its flop and the inverted
registered reset. Without that AND the output would stay high in the first cycle
of a reset, and a transfer would complete into logic that is being cleared.

The tiles have no reset. While ``rst_q`` is high the spine holds every lane's
issue valid low, and the tile pipelines drain. Every valid bit and every flop
with a reset is on an ungated clock, so a bubble or a reset always reaches it.
Clock gates cover payload registers only.

The core reset must last until the last op in flight has left every register it
can occupy. The longest path for an op is the port register, the skid register
and the seven stages from the issue register to the tile output register, nine
registers in all, and one more cycle goes to registering ``rst_n``. Counting a
cycle for every register is a safe bound whichever flops have a reset, so 10
``clk`` cycles clear the unit. A tile valid bit left over after the reset
would write an entry of the freshly cleared forwarding table. We specify at
least 16 ``clk`` cycles, which also covers a pipeline grown to the latency limit
of 11 cycles (11 + 2 + 1 = 14).

The AXI side has no pipeline. Its channel registers hold at most one write and
one read, so one ``axi_clk`` cycle registers ``axi_rst_n`` and the next clears
the channel registers and the AXI registers. We round these two cycles up and
specify at least 4 ``axi_clk`` cycles (8 ``clk`` cycles).

What each reset does, alone and together, is given in the interface
specification, section Resets.


Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - ``clk`` 833 ps, ``axi_clk`` 1666 ps
   * - ``shift``
     - 1
     - both 10 ns

The ``func`` mode's constraints hold ``scan_en`` at 0 by case analysis. The
``shift`` mode's constraints and the flow's own leave it free, and the tester
holds it at 1. With ``scan_en`` held at 1, OpenSTA propagates no clock edge
through the ASAP7 gating cell, so every register behind a gate would go
untimed, and a constant ``scan_en`` starts no path, so its own paths to the
scan flops, the gates' test enables and the ``scan_out`` gates would have no
check. In ``shift`` they are timed against the tester's 3.0 ns like every other
port.


Operation
=========

An op is accepted at a ``clk`` edge at which ``op_valid`` and ``op_ready`` are
both high. ``op_high`` selects the high half of each product (bits 103:52) or the
low half (bits 51:0). An element whose ``op_mask`` bit is 0 returns its
accumulator unchanged (merge masking). A lane whose ``LANE_ENABLE`` bit is 0 when
the op issues is clock-gated for that op and returns zero.

``op_ready`` falls only during a reset and while the issue hold bit of the
``CONTROL`` register is set. It never falls for forwarding, so every op that is
not held leaves after exactly the latency.

Forwarding
----------

The destination register of an op is also its accumulator register, as in the
x86 IFMA instructions, so ``op_tag`` names both. An op that depends on an op
still in flight would read a stale accumulator from the register file, and the
forwarding buffer supplies the right one instead.

The buffer has ``FWD_DEPTH`` entries. ``u_forward`` keeps each entry's valid
bit, destination tag and 8-bit written-lanes mask, and each tile keeps the
entry's 64-bit accumulator as a sum and carry pair. As an op enters the issue
register its tag is looked up. Every op then writes exactly one entry, the one
that hit or, on a miss, the least recently written one, and that entry becomes
the most recently written. An entry is replaced only by a newer tag, never on a
timer.

On a hit the accumulator comes from the entry when ``op_forward`` is 1 and from
the port when it is 0. The scheduler sets ``op_forward`` when the newest value of
the register is the result of an op still in flight here. Without it, an entry
left by an op that finished long ago would override a value written since by
another instruction. On a miss the accumulator always comes from the port.

The merge stage writes the entry in cycle 6, and the next op on the same tag
reads it in its own cycle 6, one cycle later. The loop from the entry through the
read multiplexer and the 4:2 merge back into the entry is one cycle by
construction, so back-to-back dependent ops run at full rate.

We size the buffer from the bypass timing. A result is visible, through the
core's bypass, to the sources of an op presented in the cycle after
``result_valid``. With a latency of L cycles, ``result_valid`` for an op
accepted at edge a is high in the cycle after edge a + L, and the result is seen
by ops accepted at edge a + L + 2 or later. The L + 1 ops accepted at edges
a + 1 to a + L + 1 read their accumulators before that, so any of them that
depends on the op must find its entry, and at most L other ops lie between the
two. With least-recently-written replacement an entry is replaced only after
``FWD_DEPTH`` - 1 other entries have been written after it and one more op
misses, so it survives the ``FWD_DEPTH`` - 1 ops that follow it. Every consumer
that needs the buffer therefore finds its producer when::

    FWD_DEPTH - 1 >= L,   that is   FWD_DEPTH >= L + 1

Each stage added to the latency raises the minimum depth by one. At L = 7 the
minimum is 8, the planned depth. An issue hold does not change the count,
because ``op_ready`` is low while ops wait.

For example, take L = 7 and ``FWD_DEPTH`` = 8. Op P writes tag 3 and is accepted
at edge 10. Its ``result_valid`` is high in the cycle after edge 17, and its
result is seen by ops accepted at edge 19 or later. Suppose the op accepted at
edge 18 also uses tag 3, and the seven ops accepted at edges 11 to 17 carry
seven other tags, none of them in the table. Each of the seven misses and
replaces the least recently written entry. P's entry, written just before them,
would be replaced only by an eighth, so the op at edge 18 hits it and adds to
P's result. With ``FWD_DEPTH`` = 7 the seventh new
tag would have taken P's entry, and the op at edge 18 would add to the stale
value on its port.

Lanes and masks
---------------

Each entry's written-lanes mask records the lane enables of the op that last
wrote it. A lane disabled for that op returned zero, so an op that later forwards
from the entry takes a zero accumulator in every lane whose bit is clear, rather
than the old carry-save pair left in the tile. ``LANE_ENABLE`` is sampled as an
op enters the issue register, so a change never splits an op.

An element whose mask bit is 0 has its product half, its correction and its
carry-in forced to zero at the merge, so it returns exactly its accumulator. The
multiplier input register of a masked element is not loaded, and without the
forcing the merge would add the product of an earlier op.

Issue hold
----------

When the hold bit is set, the op in the issue register waits, ``op_ready`` falls
one cycle later and the op already in the port register moves to the skid
register. At most three ops wait, in the port, skid and issue registers. Nothing
enters the issue register while it is occupied and held, so no lookup or
replacement happens while ops wait and a waiting op still finds its producer.
When the hold clears, the waiting ops issue in order and ``op_ready`` rises
again. The hold is the only contention in the unit, so the latency limit applies
to every op that is not held.


Pipeline
========

Each row is a register, named by the ``clk`` edge after acceptance at which it
captures the op, with the logic in front of it.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Cycle
     - Where
     - Register and the logic in front of it
   * - 0
     - spine
     - Port register, loaded straight from the ports whenever ``op_ready`` is
       high
   * - 1
     - spine
     - Issue register, with the one-entry skid register beside it. Forwarding
       lookup and allocation, lane enables.
   * - 2
     - tile
     - Input registers, fed from the issue register across the spine
   * - 3
     - tile
     - Radix-4 Booth encoding of the 53-bit multiplier (27 digits), partial
       product selection and the first compressor levels
   * - 4
     - tile
     - Remaining compressor levels, down to a 106-bit sum and carry
   * - 5
     - tile
     - Half select with the c52 and c104 carry networks. The selected half stays
       in carry-save form.
   * - 6
     - tile
     - 4:2 carry-save merge of the product half with the accumulator (from the
       entry, the port or zero), written to the forwarding entry and the merge
       register
   * - 7
     - tile
     - 64-bit carry-propagate adder into the output register, which drives
       ``result_data`` through the spine

An op accepted at edge a with no hold has ``result_valid`` high in the cycle after
edge a + 7, so the latency is 7 cycles against the limit of 11. ``result_valid``
and ``result_tag`` come from the result control pipeline in ``u_issue``, in the
same cycle as the tile output registers drive ``result_data``. The port register
loads on ``op_ready``, which is a flop output, so no late port signal enables a
wide register. The array is the double-precision mantissa array with
normalization bypassed, and the 52-bit operands enter it zero-extended to 53
bits.


Half select
===========

The compressor tree leaves a sum vector S and a carry vector C of 106 bits each,
whose sum modulo 2^106 is the product p. The merge needs one 52-bit half of p,
but S and C have not been added yet, and a half taken field by field misses the
carries between the fields. Stage 5 therefore runs two 52-bit carry networks on
S and C:

- c52 is the carry out of bits 51:0 of S + C.
- c104 is the carry out of bits 103:52 of S + C, with c52 as its carry-in.

Stage 5 does not add the half itself. It passes the selected fields of S and C
on in carry-save form, together with c52 and c104.

For the low half, S[51:0] + C[51:0] equals p[51:0] + c52 x 2^52. The merge adds
both fields and, when c52 is 1, a correction with bits 63:52 set. The correction
is 2^64 - 2^52, which cancels the carry modulo 2^64.

For the high half, S[103:52] + C[103:52] + c52 equals p[103:52] + c104 x 2^52.
The merge adds both fields, feeds c52 into its free carry-in at bit 0 and sets
bits 63:52 of the correction when c104 is 1.

The correction occupies only bits 63:52, where the fields have no bits, so it
travels in the same vector as the S field. With the accumulator's own sum and
carry the merge adds four vectors and a carry-in, which is one row of 4:2
compressors. Bits 105:104 of S and C are used by neither half.

As an example, take a = b = 2^52 - 1 (0xF_FFFF_FFFF_FFFF) and an accumulator of
0x10 from the port, whose carry vector is zero. The product is
2^104 - 2^53 + 1, so p[103:52] = 0xF_FFFF_FFFF_FFFE and p[51:0] = 1. Suppose the
tree leaves these fields:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits 103:52
     - Bits 51:0
   * - S
     - 0xF_FFFF_FFFF_FFFE
     - 0x0_0000_0000_0002
   * - C
     - 0xF_FFFF_FFFF_FFFF
     - 0xF_FFFF_FFFF_FFFF

The low fields add to 2^52 + 1, so c52 = 1 and a carry crosses bit 52. The high
fields with c52 add to 2^53 - 2, so c104 = 1 as well. The merge then sees:

.. list-table::
   :header-rows: 1

   * - Merge input
     - Low half
     - High half
   * - S field with correction
     - 0xFFF0_0000_0000_0002
     - 0xFFFF_FFFF_FFFF_FFFE
   * - C field
     - 0x000F_FFFF_FFFF_FFFF
     - 0x000F_FFFF_FFFF_FFFF
   * - Accumulator sum
     - 0x0000_0000_0000_0010
     - 0x0000_0000_0000_0010
   * - Accumulator carry
     - 0
     - 0
   * - Carry-in at bit 0
     - 0
     - 1 (c52)
   * - Sum modulo 2^64
     - 0x0000_0000_0000_0011
     - 0x0010_0000_0000_000E

Both sums are the accumulator plus the true half (0x10 + 0x1 and
0x10 + 0xF_FFFF_FFFF_FFFE). Without the carry-in the high half would come out one
too low (0x0010_0000_0000_000D), and without the correction either half would be
2^52 too high.


Floorplan
=========

The top is two rows of four tiles with a horizontal spine between them. The
north row is placed mirrored about the x axis (MX), so that every tile's pin
edge faces the spine. Columns are numbered 0 to 3 from the west, and column c
holds element 2c in the south row and element 2c+1 in the north row. Channels
between the tiles of a row are at most 10 um wide. A strip of rows about 6 um
deep runs along the south, west and north edges for the port buffers.

The outline follows from the tile's size, 77.544 x 77.220 um (see Tile core
sizing). Every tile origin lies on a 0.432 um grid, the common multiple of the
0.054 um site and the 0.048 um M5 track, so the tile pins land on the top's
tracks. The column pitch is the largest multiple of that grid that keeps the
channel at 10 um or less, 202 x 0.432 = 87.264 um, which leaves a 9.72 um
channel.

.. list-table::
   :header-rows: 1

   * - Direction
     - Sum
     - Total
   * - Width
     - west strip and margin 6.48 + column pitch 4 x 87.264 less half a channel
       4.86
     - 350.676 um
   * - Depth
     - south strip 6.21 + tile 77.22 + spine 25.11 + tile 77.22 + north strip
       and margin 6.21
     - 191.97 um

The plan's first estimate, a 90 um tile, gave about 400 x 220 um by the same
sums. A change of d in the tile side moves the outline by 4d in width and 2d in
depth. The outline is fixed at RTL freeze.

Spine
-----

The spine is about 25 um deep and is laid out by column. Each column slice
contains the port, skid and issue registers of its two elements and the buffers
on their result wires, so the operand and result bits of a column run straight
north from the south edge and turn only into their own slice. With 168 used bits
per element in each register (52 + 52 + 64), a slice holds 3 x 2 x 168 = 1,008
flops. As SDFHx1 cells they take about 370 um2 of the 2,190 um2 slice
(87.264 x 25.11 um), and the rest is left for the skid multiplexers, the result
buffers and the pin access of two tile edges. The west end of the spine holds
``u_issue``, ``u_forward`` and ``u_axi``, next to the handshake and AXI pins.

Of the 2,048 operand and result bits, 1,856 carry a signal, because bits 63:52
of each multiplicand and multiplier element are not used and have no wire. Each
column therefore takes 2 x (52 + 52 + 64) operand bits and 2 x 64 result bits,
464 wires, across the south-row tile to its slice. They cross on M7 over the
tile and on M3, M5 and M7 in the channel. Over a 77.5 um tile M7 alone has
about 1,200 tracks at its 0.064 um pitch, so the crossing needs about 40% of
them before the power straps.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``, ``scan_en``, the op
       handshake (``op_valid``, ``op_ready``, ``op_high``, ``op_forward``,
       ``op_mask``, ``op_tag``) and the AXI4-Lite slave
   * - South
     - ``op_multiplicand``, ``op_multiplier``, ``op_accumulator``,
       ``result_valid``, ``result_tag``, ``result_data``
   * - North
     - ``scan_in``, ``scan_out``

The south ports are ordered by element, so that the buses of each column's two
elements lie under that column. ``result_valid`` and ``result_tag`` sit at the
west end of the south edge, next to the result control pipeline in
``u_issue``.

Each tile has its pins on its spine-facing edge on M5, in the order in which the
spine presents them, with the clock pin at the middle. The tile has 252 pins
(``clk``, ``scan_en``, 4 + 4 scan, 10 bits of issue control, 52 + 52 + 64 operand
bits and 64 result bits), against about 1,600 M5 tracks on a 77.5 um edge, so
one track in six carries a pin. The pins are placed at a 0.24 um pitch. Inside the tile the input registers and the
accumulate, forwarding buffer and adder stages sit along the pin edge, and the
Booth array fills the far part.

Keep-out
--------

Each tile carries a 10 x 10 um keep-out for the chip's voltage-droop and thermal
monitor. It is a hard placement blockage and a routing blockage on M1 to M4. In
the tile's own frame, where the pin edge is the north edge, its centre is at 30%
of the tile width from the west side and 65% of the depth from the pin edge. In a
77.544 x 77.220 um tile that is 23.3 um from the west side and 27.0 um from the
south side, so the box spans x from 18.3 to 28.3 um and y from 22.0 to 32.0 um. It lies in the
array, whose placement has to flow around it. The mirrored north tiles carry it
with them, so it sits at the same place relative to the pin edge in both rows.


Tile core sizing
================

Tile utilization is the placed standard-cell area over the core area less the
keep-out, measured at global placement. The placed area includes scan flops,
clock gates and taps, and excludes fill and decap. It must be 52% within one
point, because the Booth trees are wire-bound, and the routed figure is reported
beside it. The core is therefore sized as::

    core area = placed cell area / 0.52 + 100 um2

The placed cell area is built up from the synthesis at the chosen depth of 12
as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Method
   * - Synthesized cell area, clock gates included
     - 2,643.7 um2 (17,275 cells, 2,977 flops, 19 clock gates)
     - Area report of the tile's synthesized netlist
   * - Scan flop swap
     - 0.0729 um2 per flop, 217 um2
     - SDFHx1 (0.3645 um2) less DFFHQNx1 (0.2916 um2), taken per flop at its
       own drive strength
   * - Taps and end caps
     - about 30 um2
     - TAPCELL (0.108 x 0.27 um) at each row end and every 25 um, in about 333
       rows
   * - Placed cell area
     - 2,891 um2, the sum of the three
     -
   * - Core area
     - 5,658 um2 (2,891 / 0.52 + 100 um2)
     -
   * - Core side
     - 75.384 x 75.060 um (1,396 sites by 278 rows)
     - square root of the core area, rounded to whole sites and rows
   * - Die
     - 77.544 x 77.220 um
     - core and a margin of four rows

The plan's estimate was a 90 um square holding 28,000 cells. The synthesized
tile has 17,275 cells at the largest allowed depth, so it comes out at 77.5 um.
At global placement the tile measured 2,890.4 um2 of cells and 52.00%
utilization.
The floorplan check in CI holds the placed tile to 52% plus or minus one point.


Routing layers
==============

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Power layers
   * - ``ifma_lane``
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
   * - ``ifma``
     - M1 to M7
     - The tile grid in the top's own rows, M7 straps, M8 and M9 mesh

In ASAP7 the odd layers run vertically and the even layers horizontally. Tile
signal pins are on M5. The keep-out blocks M1 to M4, so tile routing can pass
over it on M5 and M6.


Power grid
==========

The tile grid has M1 and M2 rails along the rows and M5 (vertical) and M6
(horizontal) straps. Its supply pins are the M6 straps, placed symmetrically
about the tile's horizontal centre line, so a mirrored tile presents its straps
at the same heights as a plain one. The compressor trees want the same M5 and
M6 tracks as the straps, so the strap width and pitch are set from the tile's
IR share and no wider.

The top repeats the tile grid in its own rows (spine, strips and channels), runs
M7 straps over everything, landing on the tiles' M6 pins, and adds a full M8 and
M9 mesh. The M7 strap pitch divides the column pitch, so every tile, plain or
mirrored, sees the same landing points. The mesh carries the bump current across
the block, and its straps are as wide as the layers allow (2.0 um, every 6.08 um,
which keeps the 1.0 um spacing that wide straps need). With 1.6 um straps every
8 um the top dropped 12.7 mV at the tiles' supply pins, so the combined drop at
1.25 times reached 20.3 mV, over the 18.9 mV target below. The tile's own sign-off run is fed at
exactly those landing points on M6, so the M6 run between landings is counted in
the tile's share.

Bumps stand on a 50 um grid over the whole block, VDD and VSS alternating. The
grid is centred on the outline, which holds 7 x 4 = 28 of them, 14 on each net. Each bump is modelled as
the sign-off source points on the M9 straps under a 16 um pad, so every pad must
cover at least one M9 strap of its own net.

IR drop split
-------------

The limit is a static drop of 3% on VDD and on VSS at 1.25 times the power-virus
power, at every instance, clock buffers included. A cell in a tile sees the top's
drop at its tile's landings plus the tile's drop from the landings to the cell.
The drops add, so the two levels share the 3%. The top carries the current of
all eight tiles and the spine from the bumps through M9, M8 and M7, while a tile
only spreads its own current from nearby landings, so we give the top three
quarters. Sign-off analyses the workload's own power, and static drop on a
resistive grid is linear in the current, so the limits at 1.0 times are the
shares divided by 1.25.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at 1.25 times
     - Limit at 1.0 times
     - At 0.63 V, 1.0 times
   * - ``ifma_lane``
     - 0.75%
     - 0.6%
     - 3.8 mV
   * - ``ifma``
     - 2.25%
     - 1.8%
     - 11.3 mV
   * - Both
     - 3.0%
     - 2.4%
     - 15.1 mV

Our per-instance drop script adds the two levels at 1.25 times, per rail, and
holds every instance to 3%.

Sign-off solves each grid at the kit's nominal 0.7 V, where the workload's power
is taken, and gives its drops in percent of that supply, so the locked limits
above are percentages of 0.7 V. Timing is signed at 0.63 V, and a drop comes off
that supply, so the combined drop at 1.25 times must also stay within 3% of
0.63 V, which is 18.9 mV on each rail. We build the grids to that figure, so a
pass never rests on the choice of base, and our script gives the combined worst
drop of each rail in mV and in percent of both supplies.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit, of 0.7 V
     - Same in mV
     - Target, 3% of 0.63 V shared
   * - ``ifma_lane``
     - 0.6%
     - 4.2 mV
     - 3.8 mV
   * - ``ifma``
     - 1.8%
     - 12.6 mV
     - 11.3 mV
   * - Both, at 1.25 times
     - 3.0%
     - 21.0 mV
     - 18.9 mV


Clock structure
===============

``clk`` enters on the west edge beside the spine. A buffered trunk runs along the
spine to its centre and splits there into a balanced tree that reaches the eight
tile clock pins and the spine's register groups with equal delay. Each tile's
tree is built with the tile, and the top's tree is balanced against the tile's
insertion delay from its timing view, so a spine register and a tile register see
the same arrival. ``axi_clk`` has a small tree at the west end, built to the same
insertion delay as the ``clk`` tree at the spine registers, so the paths between
the domains see only the 30 ps pin window beyond ordinary skew.

Clock gates are integrated gating cells behind the ``ifma_clock_gate`` wrapper
(``ICGx1_ASAP7_75t_R``), with their test enable tied to ``scan_en``. They gate:

- each tile stage, by its valid bit
- the multiplier input register, by valid and the element's mask bit
- each forwarding entry, by its write enable
- the tile output register, by the op valid at stage 6
- the spine's wide registers, by their load enables

There are few gates, each at the root of its own sub-tree. Skew must be at most
100 ps over every register of a domain, top and tiles together, at each corner.


Scan
====

Every flop is a scan flop (SDFH). ASAP7's scan flops have no asynchronous reset,
which suits the synchronous resets. The flow swaps the flops after floorplan and
stitches the chains by location after placement. SDFH has only a QN output, so
each flop inverts the data on its way down the chain. A pattern shifted through a
chain of n flops comes out inverted when n is odd.

Each tile has four balanced chains, whose lengths differ by at most one flop.
The top's own flops form 15 ``clk`` chains and one ``axi_clk`` chain, and no
chain mixes clock domains. The spine has about 4,300 ``clk`` flops (the port,
skid and issue registers alone are 3 x 8 x 168 = 4,032), so each of its 15
chains holds under 300, and no top chain may be longer than a tile chain. Every
chain has its own port:

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Clock
   * - 4t+3 to 4t, for t = 0 to 7
     - Chains 0 to 3 of tile ``u_lane<t>``
     - ``clk``
   * - 46 to 32
     - Top ``clk`` chains 0 to 14
     - ``clk``
   * - 47
     - Top ``axi_clk`` chain
     - ``axi_clk``

The RTL ties ``scan_out`` low, and the stitch script connects it. It also puts an
AND with ``scan_en`` at each ``scan_out`` port, so functional mode needs no
exception for the scan outputs.


Port budgets
============

Every budget counts from the mean clock arrival at the port registers, so the
clock insertion delay is not charged to the port paths. The internal share is
the period less the external delay and the 25 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay
     - Clock
     - Internal share
   * - ``op_multiplicand``, ``op_multiplier``, ``op_accumulator``
     - 375 ps in, from the register file read
     - ``clk``
     - 433 ps to the port register
   * - ``op_valid``, ``op_high``, ``op_forward``, ``op_mask``, ``op_tag``,
       ``rst_n``
     - 450 ps in, from the distant scheduler
     - ``clk``
     - 358 ps to the port register
   * - ``op_ready``
     - 450 ps out
     - ``clk``
     - 358 ps from its flop through the reset AND
   * - ``result_valid``, ``result_tag``, ``result_data``
     - 420 ps out, to writeback and bypass
     - ``clk``
     - 388 ps from the tile output register or the result control register
   * - ``axi_*``, ``axi_rst_n``
     - 667 ps in and out
     - ``axi_clk``
     - 974 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 3.0 ns in and out, ``shift`` only
     - both
     - 6,975 ps at 10 ns

For hold the external delay is zero, so each input path must cover its
register's hold time, how much later than the mean that register's clock
arrives, and the 8 ps hold uncertainty.


Targets
=======

The targets below are the specification's limits, and none of them is relaxed.
The ones that the sign-off command checks are carried in
``signoff/ifma.limits.toml`` and ``signoff/ifma_lane.limits.toml``. Setup counts
at SS with 5% OCV, and hold at SS and FF.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Checked by
   * - Setup WNS and TNS
     - 0 ps in ``func`` and ``shift``, 25 ps uncertainty
     - Sign-off timing, both levels
   * - Hold
     - 0 ps at SS and FF, 8 ps uncertainty
     - Sign-off timing, both levels
   * - Port budgets
     - As in the table above
     - Sign-off port budgets
   * - Static IR drop per rail
     - 0.6% for ``ifma_lane`` and 1.8% for ``ifma`` at 1.0 times, 3% at 1.25
       times for both levels added
     - Sign-off IR drop, and our per-instance drop script
   * - SLVT share
     - At most 28% of cells, at each level
     - Our SLVT script
   * - Clock skew
     - At most 100 ps within a domain, top and tiles together, at each corner
     - Our flat skew script
   * - Tile utilization
     - 52% plus or minus one point at global placement
     - Floorplan check in CI
   * - Latency
     - 7 cycles planned, at most 11
     - Testbench
   * - Throughput
     - One op, eight products, per cycle (``ops_per_cycle`` at least 1.0)
     - Power-virus run of the testbench
   * - ``FWD_DEPTH``
     - 4 to 12, and at least the latency plus one
     - Depth rule above
   * - Cells
     - At most 56,000 per tile and 30,000 in the top, planned 28,000 and 15,000
     - Sign-off cell count, and our cell report
