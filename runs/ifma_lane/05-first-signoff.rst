First sign-off of the routed tile
=================================

The first full sign-off ran on the tile as first routed, before the post-route
repair existed (``signoff run signoff/ifma_lane.toml -j 6``, 18 minutes, while
the next routing ran beside it). Lock, design, bench, gatesim, coverage,
mutants, equivalence, crossings, placement, grid, routing, drc and lvs passed.
Four checks failed::

    FAIL  electrical   7 of 13 items passed, 424 s
            fail slew/func/SS: 210 pins over; worst array_rows[679]$_DFF_P_/SE 0.4583 ns (at most 0.32)
    FAIL  slack        29 of 30 items passed, 426 s
            fail setup/func/SS: -0.016702 ns (at least 0), input_multiplicand[0]$_DFF_P_/QN to array_rows[230]$_DFF_P_/D; 8 of 5972 endpoints miss
    FAIL  ir           1 of 2 items passed, 934 s
            fail drop/VDD: 1.2249 % (at most 0.6), 8.57 mV at _18263_ (76.113, 75.87)
    ERROR record       0 of 1 items passed, 0 s

The slack matches the flow's own extracted figure to the picosecond, so the
flow's extraction can be trusted for closure. The slew misses are all on the
``scan_en`` tree and the SE pins of the Booth array and forwarding entries. The
global-route estimate had held those nets under the 320 ps limit of the kit's
Liberty, while the routed wires gave up to 458 ps. The fix is in the routing
stage. It repairs slew with a 45% margin and capacitance with 20% on the global
routes, and setup with 25 ps in hand. On the global routes that run reads
+26.1 ps of setup and +22.5 / +8.4 ps of hold at SS / FF, with 210 buffers on
97 nets for slew.

The VDD drop is not spread over the tile. In 10 um squares it is 1 to 3.6 mV
everywhere except the band along the pin edge, which reads 5.5 to 8.6 mV. The
highest VDD strap on M6 is at y = 71.0 um, so the five rows of input and output
registers above it draw their current through M5 and the rails, while VSS has a
strap at 73.7 um and reads at most 3.4 mV. Closing it needs a change of the
grid in the floorplan (a VDD strap at the pin edge, or a denser M5 pitch), so
it stays open for now.

================================  ===========
figure                            first route
================================  ===========
setup WNS, func SS (ps)           -16.7
hold WNS, func FF (ps)            +6.4
clock skew (ps)                   59
port skew (ps)                    24.6
worst SE slew, SS (ps)            458
IR drop VDD / VSS                 1.22% / 0.49%
power (mW)                        18.0
router violations, drc markers    0, 0
utilization (routed)              57.8%
================================  ===========

The record check failed only because the tile had no row yet in the sign-off
record. The top was not run.
