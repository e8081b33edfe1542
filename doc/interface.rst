========================
Mullingar-IFMA interface
========================

Mullingar-IFMA takes one op in every ``clk`` cycle from the core's scheduler
over a valid/ready port and returns each result seven cycles later on a port
with no ready, because the register file always takes a result. Status, lane
enables and an issue hold are reached over an AXI4-Lite slave on ``axi_clk``,
which is ``clk`` divided by two. The design behind these ports is described in
the Mullingar-IFMA specification.

Edges are rising clock edges. We number them in ``clk`` cycles, and every
``axi_clk`` edge is also a ``clk`` edge. "The cycle after edge e" is the cycle
between edges e and e + 1, and a transfer on a valid/ready pair completes at an
edge at which both were high in the cycle before it.


Ports
=====

Budgets are external delays in ``func`` mode, counted from the mean clock
arrival at the port registers. In ``shift`` mode every port has 3.0 ns in and
out against 10 ns clocks. Element e of a 512-bit bus is bits 64e+63 to 64e.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 10 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 833 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 450 ps
     - Core reset, synchronous, active low
   * - ``axi_clk``
     - in
     - 1
     -
     -
     - AXI4-Lite clock, 1666 ps, every rising edge on a rising edge of ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - 667 ps
     - AXI reset, synchronous, active low
   * - ``scan_en``
     - in
     - 1
     -
     - 3.0 ns, ``shift``
     - 1 in scan shift, 0 in functional mode
   * - ``scan_in``
     - in
     - 48
     - ``clk``, bit 47 ``axi_clk``
     - 3.0 ns, ``shift``
     - Chain inputs. Bits 4t+3 to 4t feed chains 0 to 3 of tile t (t = 0 to
       7), bits 46 to 32 the top's ``clk`` chains and bit 47 the top's
       ``axi_clk`` chain.
   * - ``scan_out``
     - out
     - 48
     - as ``scan_in``
     - 3.0 ns, ``shift``
     - Chain outputs, mapped as ``scan_in``. Low while ``scan_en`` is 0.
   * - ``op_valid``
     - in
     - 1
     - ``clk``
     - 450 ps
     - An op is presented
   * - ``op_ready``
     - out
     - 1
     - ``clk``
     - 450 ps
     - The unit can accept an op
   * - ``op_high``
     - in
     - 1
     - ``clk``
     - 450 ps
     - 1 selects product bits 103:52, 0 selects bits 51:0
   * - ``op_forward``
     - in
     - 1
     - ``clk``
     - 450 ps
     - The newest value of register ``op_tag`` is the result of an op still in
       flight in this unit (see Integration requirements)
   * - ``op_mask``
     - in
     - 8
     - ``clk``
     - 450 ps
     - Bit e enables element e. A 0 returns the accumulator unchanged.
   * - ``op_tag``
     - in
     - 8
     - ``clk``
     - 450 ps
     - Destination register, which is also the accumulator register
   * - ``op_multiplicand``
     - in
     - 512
     - ``clk``
     - 375 ps
     - Bits 51:0 of each element are used, bits 63:52 are ignored
   * - ``op_multiplier``
     - in
     - 512
     - ``clk``
     - 375 ps
     - Bits 51:0 of each element are used, bits 63:52 are ignored
   * - ``op_accumulator``
     - in
     - 512
     - ``clk``
     - 375 ps
     - All 64 bits of each element are used
   * - ``result_valid``
     - out
     - 1
     - ``clk``
     - 420 ps
     - A result is on ``result_tag`` and ``result_data`` in this cycle
   * - ``result_tag``
     - out
     - 8
     - ``clk``
     - 420 ps
     - ``op_tag`` of the op
   * - ``result_data``
     - out
     - 512
     - ``clk``
     - 420 ps
     - Element results
   * - ``axi_awvalid``
     - in
     - 1
     - ``axi_clk``
     - 667 ps
     - Write address valid
   * - ``axi_awready``
     - out
     - 1
     - ``axi_clk``
     - 667 ps
     - Write address ready
   * - ``axi_awaddr``
     - in
     - 8
     - ``axi_clk``
     - 667 ps
     - Write address, bits 1:0 ignored
   * - ``axi_wvalid``
     - in
     - 1
     - ``axi_clk``
     - 667 ps
     - Write data valid
   * - ``axi_wready``
     - out
     - 1
     - ``axi_clk``
     - 667 ps
     - Write data ready
   * - ``axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - 667 ps
     - Write data
   * - ``axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - 667 ps
     - Byte strobes. Only bit 0 has an effect.
   * - ``axi_bvalid``
     - out
     - 1
     - ``axi_clk``
     - 667 ps
     - Write response valid
   * - ``axi_bready``
     - in
     - 1
     - ``axi_clk``
     - 667 ps
     - Write response ready
   * - ``axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - 667 ps
     - OKAY (00) or SLVERR (10)
   * - ``axi_arvalid``
     - in
     - 1
     - ``axi_clk``
     - 667 ps
     - Read address valid
   * - ``axi_arready``
     - out
     - 1
     - ``axi_clk``
     - 667 ps
     - Read address ready
   * - ``axi_araddr``
     - in
     - 8
     - ``axi_clk``
     - 667 ps
     - Read address, bits 1:0 ignored
   * - ``axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - 667 ps
     - Read data valid
   * - ``axi_rready``
     - in
     - 1
     - ``axi_clk``
     - 667 ps
     - Read data ready
   * - ``axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - 667 ps
     - Read data
   * - ``axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - 667 ps
     - OKAY (00) or SLVERR (10)

The AXI4-Lite slave has no ``awprot`` or ``arprot``. In a pattern shifted
through a scan chain of n flops, every bit comes out inverted when n is odd,
because the scan flops have only an inverting output.


Ops and results
===============

An op is accepted at edge a when ``op_valid`` and ``op_ready`` were both high in
the cycle before a, and its payload (``op_high``, ``op_forward``, ``op_mask``,
``op_tag`` and the three sources) is taken at the same edge. The scheduler need
not keep ``op_valid`` or the payload stable while ``op_ready`` is low. It may
withdraw or change an op in any cycle, and only an op present at an accepting
edge counts.

With no issue hold, ``result_valid`` for an op accepted at edge a is high in
exactly the cycle after edge a + 7, with ``result_tag`` equal to its ``op_tag``
and the eight element results on ``result_data``. Results leave in the order in
which the ops were accepted, at most one in a cycle. ``result_tag`` carries no
meaning while ``result_valid`` is low. ``result_data`` keeps the last result
while ``result_valid`` is low, because the tiles' output registers load only
with an op. The exception is the first nine cycles after the edge at which a
core reset is first sampled, when ops already inside the tiles drain through
those registers without a ``result_valid``. ``result_data`` can be unknown in
simulation before the first result, because the tiles have no reset.

For example, ops accepted at edges 10, 11 and 13 give ``result_valid`` in the
cycles after edges 17, 18 and 20, and ``result_valid`` is low in the cycle after
edge 19.

Element function
----------------

In element e, a and b are bits 64e+51 to 64e of ``op_multiplicand`` and
``op_multiplier`` as unsigned 52-bit numbers, p = a x b is their 104-bit product,
and the half is p[103:52] when ``op_high`` is 1 and p[51:0] when it is 0. The
accumulator acc is a 64-bit value chosen as in the next section. The lane enable
is bit e of ``LANE_ENABLE`` as sampled for the op (see Lane enables).

.. list-table::
   :header-rows: 1

   * - Lane enable
     - ``op_mask`` bit
     - Element result
     - Written-lanes bit left in the entry
   * - 1
     - 1
     - (acc + half) modulo 2^64
     - 1
   * - 1
     - 0
     - acc
     - 1
   * - 0
     - either
     - 0
     - 0

Accumulator source
------------------

The forwarding table has ``FWD_DEPTH`` entries (12 in this design). Each entry holds a
valid bit, a tag, a written-lanes mask and, for every element, the value that the
last op to write the entry returned. The tags of valid entries are unique. As an
op enters the issue register, at edge a + 1 for an op accepted at edge a and not
held, its tag is looked up, and a hit is a valid entry with the same tag.

.. list-table::
   :header-rows: 1

   * - Lookup
     - ``op_forward``
     - Written-lanes bit
     - Accumulator of the element
     - Entry the op writes
   * - Hit
     - 1
     - 1
     - The entry's value
     - The entry that hit
   * - Hit
     - 1
     - 0
     - Zero
     - The entry that hit
   * - Hit
     - 0
     - either
     - ``op_accumulator``
     - The entry that hit
   * - Miss
     - either
     - not used
     - ``op_accumulator``
     - The least recently written entry

Every op writes exactly one entry, which becomes valid with the op's tag and
becomes the most recently written. Its written-lanes mask becomes the op's lane
enables, and each element keeps the op's element result. On a miss an invalid
entry counts as older than any valid one. The core reset leaves every entry
invalid and orders them by index, entry 0 oldest, so after a reset the first
misses fill entries 0, 1, 2 and so on. An entry is never freed on a timer.


Where requests meet
===================

Each case below names the outcome. None is left free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two ops on one tag back to back, the second with ``op_forward`` 1
     - The second hits the entry that the first wrote and adds to the first
       one's result. Any number of such ops form a chain at one op per cycle.
   * - Hit with ``op_forward`` 0
     - The accumulator is ``op_accumulator``, and the op rewrites the same entry
       with its own result and lane enables.
   * - Miss with ``op_forward`` 1
     - The accumulator is ``op_accumulator``, and the op replaces the least
       recently written entry. This happens only when the integration
       requirements are broken, and no error is flagged.
   * - Miss with every entry valid
     - The least recently written entry is replaced, whatever its tag.
   * - ``LANE_ENABLE`` written while ops are in flight
     - Each op uses the value it sampled as it entered the issue register, and
       ops already past it keep theirs.
   * - Masked element in an op that hits with ``op_forward`` 1
     - The element returns the entry's value, or zero if its written-lanes bit
       is clear, and that value is written back to the entry.
   * - Issue hold set with ops waiting
     - Up to three ops wait, then issue in order with no loss, duplication or
       reordering. An op that enters an empty issue register during the hold
       is looked up as it enters, and no other entry is looked up or replaced
       while ops wait.
   * - AXI read and write of one register at the same edge
     - The read returns the old value.
   * - AXI read and write in the same cycle on different registers
     - Both complete independently, since reads and writes have their own
       channels.
   * - AXI access to an unmapped offset
     - A read returns 0 with SLVERR, and a write is ignored with SLVERR.
   * - AXI write to a read-only register
     - Ignored with OKAY.
   * - Core reset during an AXI transfer
     - The transfer completes normally.
   * - AXI reset while ops are in flight
     - The ops complete with the lane enables they issued with.

The examples below use ``FWD_DEPTH`` = 8.

A chain on one tag. Op A (tag 5, ``op_forward`` 0) misses, takes an accumulator
of 100 from the port and adds a half of 3. Op B (tag 5, ``op_forward`` 1), accepted
in the next cycle, hits A's entry and adds a half of 4. A returns 103 and B
returns 107, in consecutive cycles.

Replacement. After a reset, ops on tags 1 to 8 fill entries 0 to 7. An op on tag
1 then hits entry 0, which becomes the most recently written. An op on tag 9
misses and replaces entry 1 (tag 2), which is now the least recently written. A
later op on tag 2 misses, and it replaces entry 2 (tag 3).

A stale entry. An op on tag 5 leaves 10 in its entry and completes. Another
instruction then writes 0 to register 5. Op B on tag 5 comes with 0 on
``op_accumulator`` and ``op_forward`` 0, hits the old entry, and returns 3 for a
half of 3, not 13.

A lane disabled mid-chain. Ops A, B and C on tag 5 follow each other with
``op_forward`` 1 for B and C. Lane 3 is disabled for B only. B returns 0 in
element 3 and clears written-lanes bit 3 of the entry. C then takes a zero
accumulator in element 3 and returns its own half there, which matches the 0
that B wrote back to the register.

Lane enables
------------

The ``clk`` domain reads ``LANE_ENABLE`` straight from its ``axi_clk`` flops. An
op that enters the issue register at ``clk`` edge m uses ``LANE_ENABLE`` as it
stood just before edge m. An op accepted at edge a and not held enters at edge
a + 1. A write that takes effect at edge w is therefore seen by every op
accepted at edge w or later, and by no op accepted before it unless that op was
held. An op that waits under the issue hold samples the value at the edge at
which it enters the issue register, which is during the hold when the issue
register was empty.


Issue hold
==========

Setting bit 0 of ``CONTROL`` holds issue. The op in the issue register waits,
the op in the port register moves to the skid register, ``op_ready`` falls and
at most three ops wait. When the bit is cleared the waiting ops issue in order
and ``op_ready`` rises again. Let the write that sets the bit take effect at edge
w and the write that clears it at edge w2.

The hold is in effect from the first ``clk`` edge after w, so no op issues at
edges w + 1 to w2. ``op_ready`` is high in the cycle after edge w, so one more op
can be accepted at edge w + 1. It is low from edge w + 1 to edge w2 + 1 and high
again in the cycle after edge w2 + 1, so the next op can be accepted at edge
w2 + 2.

An op also enters an empty issue register while the hold is in effect, is
looked up and samples ``LANE_ENABLE`` there, and then waits. The waiting ops
issue in order at edges w2 + 1, w2 + 2 and w2 + 3, so their ``result_valid``
cycles follow edges w2 + 6, w2 + 7 and w2 + 8. With ops accepted in every cycle
that is w2 - w cycles late. Ops accepted after the hold follow with no gap and
their normal latency.

For example, with ops presented in every cycle, a hold set at edge 20 and
cleared at edge 26:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - 20
     - Hold set. Op 20 is accepted, op 19 is in the issue register.
   * - 21
     - Op 19 does not issue and waits, op 20 waits, op 21 is the last op
       accepted. ``op_ready`` is low from here.
   * - 26
     - Hold cleared
   * - 27
     - Op 19 issues and op 20 enters the issue register. ``op_ready`` is high
       in the following cycle.
   * - 28
     - Op 20 issues, op 21 enters the issue register, op 28 is accepted.
   * - 32
     - ``result_valid`` for op 19 in the following cycle (19 + 7 + 6), then for
       ops 20, 21 and 28 in the three cycles after it

Ops 20 and 21 sample ``LANE_ENABLE`` at edges 27 and 28, so a write made during
the hold applies to them but not to op 19.


AXI4-Lite registers
===================

All registers are 32 bits wide, and address bits 1:0 are ignored. Unused bits
read as zero. Only byte 0 of a writable register is writable, when
``axi_wstrb[0]`` is 1, and a write with ``axi_wstrb[0]`` at 0 leaves it unchanged
and responds OKAY.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 14 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x1F4A_010C
     - [31:16] block code 0x1F4A, [15:8] revision 0x01, [7:0] ``FWD_DEPTH``
       (12 as built)
   * - 0x04
     - ``LANE_ENABLE``
     - RW
     - 0x0000_00FF
     - [7:0] bit e enables lane e
   * - 0x08
     - ``CONTROL``
     - RW
     - 0x0000_0000
     - [0] issue hold
   * - 0x0C
     - ``STATUS``
     - RO
     - 0x0000_0000
     - [0] busy, [11:8] forwarding entries in use
   * - 0x10
     - ``OP_COUNT``
     - RO
     - 0x0000_0000
     - [31:0] ops completed, wrapping at 2^32

A write to ``ID``, ``STATUS`` or ``OP_COUNT`` is ignored with OKAY. Offsets from
0x14 to 0xFF are unmapped. A read there returns 0 with SLVERR, and a write there
is ignored with SLVERR. ``ID`` is constant and no reset changes it.

``STATUS`` and ``OP_COUNT`` are read straight from ``clk`` flops over the
synchronous path, so no ``clk`` event between two ``axi_clk`` edges is lost.

``STATUS`` busy is 1 in every ``clk`` cycle from the one after an op is accepted
to its ``result_valid`` cycle, both included. Entries in use is the number of
valid forwarding entries, and it rises by one at the edge at which a miss enters
the issue register while an invalid entry remains.

A read of ``OP_COUNT`` whose AR handshake completes at edge k returns the number
of ``result_valid`` cycles that ended at or before edge k and began after the
last AXI reset ended, that is after the edge at which ``axi_rst_n`` was first
sampled high. A core reset does not clear it.

Transfers
---------

A write needs an AW and a W transfer, which may complete in either order or at
the same edge, each with its own ready. A read needs an AR transfer. Reads and
writes proceed independently. There is at most one write and one read
outstanding. While idle, ``axi_awready``, ``axi_wready`` and ``axi_arready`` are
high.

A write takes effect at edge w, the ``axi_clk`` edge that completes the second
of its AW and W transfers (or both). ``axi_bvalid`` is high from the cycle after
w until the B transfer completes at some edge b. ``axi_awready`` is low after
its transfer and ``axi_wready`` after its own, both are high again in the cycle
after b, and the next AW and W can complete at the next ``axi_clk`` edge after b.

A read whose AR transfer completes at edge k returns the register as it stood
just before edge k. ``axi_rvalid`` is high from the cycle after k until the R
transfer completes at some edge t, and ``axi_arready`` is low in between. It is
high again in the cycle after t, and the next AR can complete at the next
``axi_clk`` edge after t.

A read and a write of the same register therefore order by their edges. A read
with k = w returns the old value and a read with k > w the new one. For example,
with ``LANE_ENABLE`` at 0xFF and a write of 0x0F taking effect at edge 40, a read
whose AR completes at edge 40 returns 0x0000_00FF, and one whose AR completes at
edge 42 returns 0x0000_000F.


Resets
======

Both resets are synchronous and active low and are taken only while their clock
runs. Each is registered once inside before it acts. No port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Sampled at
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every ``clk`` edge
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles (8 ``clk`` cycles)
     - every ``axi_clk`` edge

Core reset
----------

Let s be the first edge at which ``rst_n`` is sampled low and r the first edge
after it at which ``rst_n`` is sampled high, with r - s at least 16.

``op_ready`` is low in every cycle from edge s to edge r. An op accepted at edge
s, while ``op_ready`` was still high, is dropped with the rest.

A result whose ``result_valid`` rises at edge s or earlier is delivered, so
``result_valid`` can be high in the cycle after edge s. Every later result of an
op accepted before the reset is dropped. With no hold this means that ops
accepted at edge s - 7 or earlier complete and ops accepted from edge s - 6 on
do not.

The reset leaves every forwarding entry invalid, in index order. The AXI side
is not touched. ``LANE_ENABLE``, ``CONTROL`` and ``OP_COUNT`` keep their values,
and AXI transfers go on and complete as usual.

A ``STATUS`` read reports busy 0 and no entries in use for any edge from s + 2
to r. A read at edge s + 1 still reports the state after edge s, ops that the
reset drops included.

``op_ready`` is high in the cycle after edge r unless the hold bit is set, so the
first op after the reset can be accepted at edge r + 1, and its
``result_valid`` is high in the cycle after edge r + 8.

AXI reset
---------

Let s be the first ``axi_clk`` edge at which ``axi_rst_n`` is sampled low and r
the first ``axi_clk`` edge after it at which it is sampled high, with r - s at
least 4 ``axi_clk`` cycles.

``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` are low in every cycle from edge s to edge r. A transfer whose
response has not completed by edge s is dropped with no response, including an
AW, W or AR transfer that completes at edge s. A write whose second transfer
completes at edge s has still taken effect, and its value stands until the
registers are reset at the next ``axi_clk`` edge.

``LANE_ENABLE`` becomes 0xFF and ``CONTROL`` becomes 0 at the ``axi_clk`` edge
after s. An op that enters the issue register after that edge uses all lanes,
and a hold in effect is released, so waiting ops issue. ``OP_COUNT`` is cleared
at every ``clk`` edge after s up to and including r.

The op port is not touched. Ops in flight complete with the lane enables they
issued with, and the forwarding entries keep their contents.

The AXI ready outputs are high in the cycle after edge r, so the first AW, W or
AR after the reset can complete at the next ``axi_clk`` edge after r.

Both resets
-----------

With both resets asserted together, both sets of effects apply, each at its own
edges as above. When they end at different times, the op port and the AXI port
each accept their first transfer by their own rule.

Every control output is known from the second edge of its reset on, starting
from any state. That is ``op_ready`` and ``result_valid`` for the core reset and
the AXI ready and response valid signals for the AXI reset. Once the core reset
ends, ``op_ready`` also depends on the hold bit, which only the AXI reset sets to
a known value, so both resets must be applied after power-up.


Integration requirements
========================

The unit is correct only when the core keeps these rules.

1. A result is visible through the core's bypass to the sources of an op
   presented in the cycle after ``result_valid``. For an op accepted at edge a
   that is an op accepted at edge a + 9 or later.
2. The scheduler sets ``op_forward`` to 1 when the newest value of register
   ``op_tag`` is the result of an op that this unit accepted and that the source
   read producing ``op_accumulator`` did not see, and to 0 otherwise. A write to
   the register by any other instruction, or by the core's other IFMA unit, after
   that op makes it 0. With no hold, ``op_forward`` is 1 only when the newest
   writer of ``op_tag`` was accepted at one of the eight edges just before.
3. The operands of an op and its ``op_forward`` must agree in the cycle in which
   it is accepted.
4. ``FWD_DEPTH`` must be at least the latency plus one, 8 with the latency of 7
   and the bypass of rule 1. A bypass k cycles later needs ``FWD_DEPTH`` of at
   least 8 + k, up to the maximum of 12.
5. ``axi_clk`` is ``clk`` divided by two, and the rising edges at the two clock
   pins must lie within 30 ps of each other, in either order. The constraints
   add the window to the uncertainty of every path between the two clocks.
6. ``op_valid`` and the op payload need not stay stable while ``op_ready`` is
   low.
7. The register file takes every result. ``result_valid`` has no ready, and the
   unit never stalls after issue.
8. Each reset is held for at least its minimum length with its clock running,
   and both are applied after power-up. An op dropped by a core reset never
   writes its destination, and the core must treat it as not executed.
9. In scan shift both clocks run at 10 ns with ``scan_en`` at 1. In functional
   mode ``scan_en`` is 0. A scan shift leaves every register at an arbitrary
   value, so both resets must be applied after it, as after power-up.
10. The external paths meet the port budgets in the port table.
