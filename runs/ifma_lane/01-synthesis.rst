Tile synthesis and the forwarding depth
=======================================

The first synthesis of ``ifma_lane`` ran at the planned ``FWD_DEPTH`` of 8
(commit 420b49b, ``make synth-ifma_lane``). Yosys mapped it to LVT and RVT
cells at the slow corner::

    16215 2.42E+03 cells
     2457 DFFHQNx1_ASAP7_75t_L

That is well under the planned 28,000 cells. Each extra entry adds 128 flops,
a clock gate and a wider read mux, about 270 cells, so no allowed depth
reaches the plan. We set the depth once to 12, the largest value allowed and
the one nearest 28,000 (commit 9d7b54f). The rerun gave::

    cells        17275
    flops        2977
    clock gates  19
    area         2643.7 um2

============  ========  ========  ============
depth         cells     flops     area (um2)
============  ========  ========  ============
8             16,215    2,457     2,420
12            17,275    2,977     2,643.7
============  ========  ========  ============

The tile core is sized from the depth-12 figure, so the tile comes out at
77.5 um square rather than the 90 um of the first estimate, and the top
shrinks with it. The gap to 28,000 stays open in the cell report. It is not
closed with extra logic.
