Tile VDD straps along the row edges
===================================

The tile's last sign-off failed only the static drop on VDD (1.23% against
0.6%). Binned by 2.7 um rows and 7.27 um columns (one landing pitch), the drop
map of that run showed the cause plainly. Every bin above the highest VDD strap
on M6 (y = 71.0 um) read 5.0 to 8.6 mV, and every other bin at most 3.6 mV::

     y (um)   x = 0 ... 76 um, worst drop per bin (mV)
     75.6     5.1  6.1  6.2  5.9  5.0  5.5  5.3  5.5  5.9  7.8  8.6
     72.9     5.2  6.2  6.5  5.7  5.6  5.5  6.1  5.8  6.0  7.4  7.8
     70.2     3.6  3.6  3.7  3.5  3.4  3.9  4.0  3.8  3.9  3.8  4.1
     67.5     2.7  3.2  3.1  2.1  2.3  1.8  2.5  2.5  1.8  1.3  1.4

The 19 rows between that strap and the pin edge hold the input and result
registers, and they were fed over 5 um of thin M5 alone. The south edge has
the same geometry but far less switching. The floorplan now adds a VDD strap
on M6 just inside each row edge (y = 1.32 and 75.90 um, the pair symmetric
about the centre line), which also adds eleven landings of the top's M7 on
each. ``flow/ifma_lane/landings.toml`` was written again from the new layout
(165 VDD points, 140 VSS).

The tile was rebuilt from a clean checkout (``make -j2 signoff``, release build,
commit 3914a22 for the tile stages) and signed off with the same command as
before. The drop at the pin edge now reads 1.4 to 4.2 mV, and the worst bin
moved to the north-east corner, east of the last VDD landing::

     75.6     1.5  2.2  2.2  2.0  1.4  1.9  1.5  1.6  1.6  3.2  4.1
     72.9     2.9  3.1  3.2  3.3  3.0  2.8  2.8  2.9  3.1  3.8  4.2
     70.2     2.5  2.1  2.1  2.0  1.9  2.4  2.5  2.3  2.4  2.2  2.1

    PASS  ir           2 of 2 items passed
            drop/VDD: 0.59586 % (at most 0.6), 4.17 mV at _18265_ (76.113, 74.79)
            drop/VSS: 0.50557 % (at most 0.6), 3.54 mV at _26586_ (17.523, 28.08)
    SIGNOFF PASS ifma_lane: 25 passed

===========================  ===========  ===========
figure                       lane-10      lane-11
===========================  ===========  ===========
IR drop VDD / VSS            1.23% / 0.49%  0.596% / 0.506%
setup WNS, func SS (ps)      +5.6         +10.1
hold WNS, func FF (ps)       +7.3         +6.8
clock skew (ps)              58           58.5
clock-pin slew, TT (ps)      not kept     47.5
power (mW)                   18.2         18.2
cell area (um2)              3,279        3,279
router violations, drc       0, 0         0, 0
===========================  ===========  ===========

The VDD drop passes with 0.004 points to spare, so any change that adds
switching near the east end of the pin edge will fail it again. The corner
bins lie east of the last VDD landing (x = 74.5 um), and a denser M5 pitch
there is the next step if that happens. The lock check was not applicable in
the release build, because it compares with locked originals that lie outside
that checkout. It passes in the working checkout.
