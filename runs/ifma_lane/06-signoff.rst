Tile sign-off with routing margins
==================================

The routing stage now repairs on the global routes with 25 ps of setup in hand
and with 45% and 20% margins on slew and capacitance, since the first routed
tile read that much worse once extracted. Repair then inserted 210 buffers on
97 nets (mostly the ``scan_en`` tree) and upsized the Booth stage's input
paths. Detailed routing took 44 minutes at 8 threads and converged in five
passes (6,224, 1,097, 912, 38, 0 violations). On extracted parasitics the flow
reads::

    corner  setup_wns  setup_tns   hold_wns   hold_tns
    slow          5.6        0.0       23.4        0.0
    fast        171.2        0.0        7.3        0.0

Sign-off (``signoff run signoff/ifma_lane.toml -j 8 --record``, 15 minutes)
agrees to the tenth of a picosecond and fails only the IR drop::

    PASS  electrical   13 of 13 items passed, 104 s
    PASS  slack        30 of 30 items passed, 104 s
    FAIL  ir           1 of 2 items passed, 908 s
            fail drop/VDD: 1.2343 % (at most 0.6), 8.64 mV at _18263_ (76.113, 75.87)
    SIGNOFF FAIL ifma_lane (not signed off): 25 passed; failed: ir

The VDD drop has the cause described in the first sign-off record. The rows
along the pin edge lie above the highest VDD strap on M6 and read up to 8.6 mV,
while the rest of the tile stays under 3.6 mV and VSS under 0.5%. It is listed
in ``signoff/pending`` until the floorplan's grid is changed.

===========================  ===========  ===========
figure                       first route  this route
===========================  ===========  ===========
setup WNS, func SS (ps)      -16.7        +5.6
hold WNS, func FF (ps)       +6.4         +7.3
worst slew over limit        210 pins     none
clock skew (ps)              59           58
port skew (ps)               24.6         24.7
mean insertion, SS (ps)      243          244
IR drop VDD                  1.22%        1.23%
power (mW)                   18.0         18.2
cell area (um2)              3,243        3,279
utilization (routed)         57.8%        58.5%
router violations, drc       0, 0         0, 0
===========================  ===========  ===========

The hold margin left at FF is 7.3 ps, so flat timing, which reads hold inside a
tile 4 to 6 ps worse, should still pass, but it was not run here. The top's
views were written from this database, one corner a session, and give a mean
register arrival of 223.4 ps at SS, 165.8 ps at TT and 133.2 ps at FF without
the clock port's driving cell. The report of this run was overwritten by a
later ``--only ir`` run that confirmed the pending row, so the figures above
come from its printed log and ``runs/signoff.csv``.
