Tile routing
============

Global routing (``make route-ifma_lane``) used M2 to M6 with the kit's 0.25
adjustment and left no overflow, so nothing went congested into detailed
routing::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              141703         74519           52.59%             0 /  0 /  0
    M3              201858        110532           54.76%             0 /  0 /  0
    M4              155710         34920           22.43%             0 /  0 /  0
    M5              151005         34710           22.99%             0 /  0 /  0
    M6               97918          5304            5.42%             0 /  0 /  0
    Total           748194        259985           34.75%             0 /  0 /  0

On the global routes the ``scan_en`` tree read 200 ps short against its
100 ps budget, where the placement estimate had left it 26 ps to spare, and
repair on those routes brought everything to +0.8 ps at SS. Detailed routing
at 8 threads took 34 minutes and converged in five passes (6,159, 1,220, 941,
25, 0 violations).

The first record of the routed timing was wrong. ``extract_parasitics`` does
not annotate the timer, so the report after it still showed the global-route
figures. The stage now writes the SPEF and reads it back at each corner. On
extracted wires setup came out 17 ps worse than on the global routes, in the
Booth stage and not only on ``scan_en``::

    slow        -16.7     -120.5        3.2        0.0
    -16.7    8      3      input_multiplicand[0]$_DFF_P_/QN                 array_rows[230]$_DFF_P_/D

The final stage therefore repairs the routed tile on its own parasitics,
removes the wires of every net whose cells changed or moved, and routes those
nets again before fill.

===========================  ==============  ==============  ==============
figure                       clock tree      global route    detailed route
===========================  ==============  ==============  ==============
setup WNS, SS (ps)           +12.7           +0.8            -16.7
setup TNS, SS (ps)           0.0             0.0             -120.5
hold WNS, SS / FF (ps)       -2.4 / -0.9     +14.5 / +10.0   +3.2 / +6.4
overflow                                     0
router violations                                            0
mean insertion, SS (ps)      259                             243
===========================  ==============  ==============  ==============

The setup and hold figures before routing rest on estimated parasitics, and
those after it on the kit's extraction rules, which have one corner. The
worst hold at both corners is on ``scan_en``, which sign-off does not time.
