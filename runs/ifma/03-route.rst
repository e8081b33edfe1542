Top routing
===========

The top routes signals on M2 to M7 and keeps M8 and M9 for the supply mesh
(``make route-ifma``). Over the tiles the abstract obstructs M1 to M6, so the
operand and result wires that cross the south row from the south edge to the
spine have only M7 there, between the M7 supply straps.

First attempt
-------------

The first run stopped in pin access::

    [ERROR DRT-0073] No access point for u_lane0/clk (ifma_lane).
    [ERROR DRT-0073] No access point for u_lane1/clk (ifma_lane).

The tile's abstract then came from the placed tile, with an obstruction that
reached 1.08 um beyond the tile's pin edge (0 to 78.296 um on a 77.22 um tile).
We take it that no tile pin had an access point, because the router stops at the
first failing pin of each orientation and ``clk`` is the first pin of the
abstract. Removing the top's straps, the nearby cells or the
clock net's type changed nothing. The routed tile's abstract obstructs only up
to the pin edge, and with it every pin has access. No change was needed at the
top beyond rebuilding on those views.

Global route
------------

With the stock derating of a quarter on every layer, global routing had not
converged after 20 extra iterations. A trial with five iterations left 3,163
overflows, 3,023 of them over the south row's tiles and 134 over the north row's,
where the router had pushed wires onto M3 and M5 with no capacity. M7 is the
only signal layer over the tiles and its straps already take their share of the
tracks, so it is no longer derated. Global routing then converged in six extra
iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              720427        200981           27.90%             0 /  0 /  0
    M5              528020        117863           22.32%             0 /  0 /  0
    M7              476444         61011           12.81%             0 /  0 /  0
    Total          3214882        615128           19.13%             0 /  0 /  0

Before repair on the global routes, the slow corner missed setup by 31.2 ps on
the scan inputs of the tiles (``scan_in[1]`` to ``u_lane0/scan_in[1]``, one
buffer across the north row) and hold by 12.4 ps at the fast corner. The tile's
model keeps its scan input arcs at the core clock whatever ``scan_en`` is.

Repair on the global routes took the slow corner to +0.2 ps (setup) and +6.4 ps
(hold), with 211 slew buffers and 587 hold buffers. After legalizing them and
routing again incrementally, ten operand inputs of columns 0 and 1 still missed
hold at the fast corner, by up to 9.1 ps (``op_multiplicand[96]`` to
``u_column0/port_multiplicand[84]``). The stage repairs hold once, before that
last legalization, so these are left for the extracted timing to confirm.

Detailed route
--------------

Detailed routing runs at six threads. Its first pass took 22 minutes and left
3,496 violations, mostly on M2 (``Recheck`` 853, ``eolKeepOut`` 700, ``Short``
474), which the later passes work down: 364 were left after the second pass. This record was written while those
passes ran, so the routed violations, the extracted timing, the GDS and the
sign-off run are not in it.
