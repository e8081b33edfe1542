Top clock tree
==============

The top was placed again on the current RTL and on the tile views taken from the
placed tile (``make place-ifma``, WNS and TNS 0 at the slow corner with ideal
clocks), and then given its clock trees (``make cts-ifma``).

AXI input hold
--------------

The placed estimate missed hold on every AXI input. A trial tree showed why::

    -30.00  -30.00   clock source latency
     0.00   14.83 v input external delay
    ...
    30.00   30.00   clock source latency
     0.00   91.68   clock reconvergence pessimism
   -52.25   slack (VIOLATED)          axi_wdata[3] -> u_axi/write_byte_q[3], fast

The 30 ps window between the clock pins was source latency on ``axi_clk``, so an
AXI input launched 30 ps early and was captured 30 ps late. Between two
``axi_clk`` registers the reconvergence credit takes the 60 ps back (-63.65 ps
on ``write_byte_q[0]`` to ``write_strobe_q``), but an input delay taken against a
reference pin gets no credit. Adding ``-source_latency_included`` to the port
delays changed nothing (-52.25 ps again), because the reference pin's arrival
already carries the source latency. The AXI master outside runs on the same
divided clock, so the window only matters between the two domains. It is now
inter-clock uncertainty, 55 ps for setup and 38 ps for hold in both directions
between ``clk`` and ``axi_clk``, which leaves a crossing the same 778 ps as
before. The same input then read +7.75 ps. The early sign-off run on the
synthesized netlist still passes ``lock``, ``sdc``, ``constrained`` and
``exceptions``.

Tree
----

Left to itself, the builder put the eight tile pins and the twelve spine clock
gates on one macro tree, delayed the gates to the tiles' insertion and then
added the gates' own sub-trees on top. The spine's registers came out 40 ps
after the tiles' registers and the tile pins spread over 37 ps:

===============================  ===================  ===================
slow corner, ps                  builder alone        final tree
===============================  ===================  ===================
tile pins, early                 262.5 to 294.7       236.3 to 237.0
tile registers (pin + view)      502.4 to 633.7       476.2 to 565.4
spine registers, mean            607.6                521.4
spine registers, skew per side   33.2                 44.7
``axi_clk`` registers, mean      82.8                 523.6
flat estimate (see below)        161.2                105.2
===============================  ===================  ===================

The tile pins are now taken off the net before the builder runs, and get a tree
laid out by the flow: a BUFx12 trunk from the ``clk`` port along the spine's
centre line to its middle, two branches and one buffer per column driving its
south and north tile pin. A second run of the builder in one session stops with
``CTS-0065``, which is why this part is placed by script. Five BUFx4 between the
port and the register tree's root bring the spine's mean register arrival to the
tile pins' mean plus the middle of the view's clock tree path range (520.4 ps).
Seventeen more on ``axi_clk`` bring its registers to the same arrival.

At the fast corner the spine's registers lie at 310.1 ps against tile registers
from 301.5 to 352.1 ps, and ``axi_clk`` at 301.2 ps. The flat estimate runs from
the earliest arrival at any register (top or tile, early side) to the latest
(late side), so it includes the 5% derates on the whole insertion and is wider
than a skew taken on one side. Per side the spread is about 45 ps at the slow
corner.

Hold repair
-----------

After the tree 4,829 endpoints missed hold, almost all scan hops between two
gated sub-trees and the port inputs, whose minimum delay counts from the mean
arrival with the derates on 520 ps of insertion::

    [INFO RSZ-0032] Inserted 4373 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The resizer stops at a fifth of the instance count. The spine is at under 5%
utilization, so the cap is lifted for the top's hold repair. It then took 6,928
and 216 buffers.

===============================  =============  =============
figure                           placement      clock tree
===============================  =============  =============
setup WNS / TNS, slow (ps)       0.0 / 0.0      +1.2 / 0.0
hold WNS, slow (ps)              not repaired   +13.1
hold WNS, fast (ps)              -56            +9.9
cell area (um2)                  2,625.3        3,222.7
===============================  =============  =============

Routed tile views
-----------------

The tile's views were then written from the routed tile, and the top was placed
and given its tree again on them. The tile's mean insertion fell from 259 to
223 ps (slow) and 133 ps (fast). The builder's register tree came out less even
this time, so the free-running registers are now also measured against the
gated ones, and delay goes ahead of the builder's register tree until the two
groups meet (one BUFx4 here, after which the free-running registers sit 13 ps after the gated ones).

===============================  ==================  ==================
figure                           placed tile views   routed tile views
===============================  ==================  ==================
spine registers, mean (slow)     521.4               471.3
spine registers, mean (fast)     310.1               281.1
skew per side, slow / fast       44.7 / 42.0         81.1 / 57.0
``axi_clk`` mean, slow / fast    523.6 / 301.2       471.5 / 271.3
tile pins, early (slow)          236.3 to 237.0      232.0 to 232.8
flat estimate, slow / fast       105.2 / 82.6        142.4 / 87.9
setup WNS, slow (ps)             +1.2                +1.3
hold WNS, slow / fast (ps)       +13.1 / +9.9        +18.1 / +10.0
hold buffers                     7,144               3,386
cell area (um2)                  3,222.7             3,045.3
===============================  ==================  ==================

The wider skew on the routed views comes from two places. The builder clocks
column 0's skid and issue gates about 28 ps after the other gates, and a few
free-running registers that drive the tile pins (``u_forward/issue_entry``,
``issue_acc_zero`` and ``issue_from_entry``) sit at the ends of long leaf wires,
from 424 to 500 ps (slow, middle of early and late). The spine's port registers
stay within 16 ps of the mean. We left the tree as it is for routing, since the
flat skew that matters is measured on the routed layout.

An early sign-off run on this database (``signoff run signoff/ifma.toml --early
build/ifma/4_cts.odb``) passes ``lock``, ``placement`` (taps, 19,557 cells),
``exceptions``, ``constrained`` and ``sdc``. No parasitics were extracted at this
stage. Clock wires are estimated on M5.
