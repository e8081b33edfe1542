Top routing and first sign-off
==============================

The top was rebuilt from a clean checkout on the tile with its edge straps
(``make -j2 signoff`` in a release build, commit 3914a22 for placement to
routing). The clock trees came out a little tighter than on the earlier tile
views::

    clk   4474 registers  early 427.2 to 486.1  late 489.1 to 549.2  mean 468.9  skew 60.1
    tile pins  early 232.0 to 232.8   insertion 182.4 to 249.4      (slow corner, ps)

Pins under the straps
---------------------

Routed on the earlier views, detailed routing stopped improving at 50 to 67
violations, all at the south edge on M5, between an operand or result pin
and a VSS strap of the south strip::

    violation type: Metal Spacing
      srcs: net:VSS net:op_multiplier[4]
      bbox = (25.9680, 0.2270) - (25.9800, 0.2470) on Layer M5

The straps of the top's own rows start at the core edge, one row inside the
die, and 51 pins stood under them with 55 nm between their ends. The floorplan
now moves each edge pin that lies under a strap of its own layer to the nearest
track two pitches clear of it (204 pins, none by more than a few tracks). The
rebuilt top routed with no violation in six passes (3,593 after the first).

First sign-off
--------------

The top's fill stopped with ``DPL-0050`` (no RVT fillers), since repair had
placed RVT cells, so the fill now takes every flavour's fillers. The run
(``signoff run signoff/ifma.toml -j 8 --record``, about 45 minutes, most of
it in the DRC windows) then gave::

    PASS  placement, grid, routing, macros, lvs, drc, levels, bench, coverage, mutants, sdc, ...
    FAIL  gatesim, equiv, rtl, structure, crossings, power, ir
            yosys exited with 1: final.v:20176: ERROR: Cannot add cell `\axi_clk_delay0'
            because a signal with the same name was already created at final.v:14803.
    FAIL  parasitics   28 of 22146 loaded nets have no or partial parasitics:
            clk_tiles_trunk0, clk_tiles_trunk1, clk_tiles_centre, ...
    FAIL  slack        setup -51.3 ps (u_axi/hold to u_lane5/issue_valid), output setup
            -104.4 ps (u_lane6/scan_out[1] to scan_out[25]), hold -38.7 ps (scan_in[32])
    FAIL  electrical   slew 290 pins over at SS, worst 0.412 ns against 0.32
    FAIL  clocks       port_skew/func/SS/clk 81.8 ps against 41.65
            (u_issue/issue_mask_q[4] at 436.2 ps, mean 354.4); 32 of 1380 port registers over

Seven of the failures have one cause. The clock delay buffers and the tile
clock trunk that the top's clock stage places by script have nets named
exactly as their driving instances. Yosys then refuses the netlist, and the
SPEF reader takes the nets' internal nodes for pins of the instances, so those
nets were only partly annotated. The slack that sign-off read was therefore
also taken with part of the tile clock trunk unannotated.

The extracted wires over the tiles also read slower than the global-route
estimate that the routing stage repaired against. On M7 the operand inputs of
columns 0 and 1 break the 320 ps slew limit, and the tiles' scan outputs, which
the flow left out of setup repair, miss the 450 ps output budget by up to
104 ps. The tile's timing view has an arc from ``clk`` to ``scan_out``
whatever ``scan_en`` is, so sign-off times those outputs in the functional mode.

Timing ECO
----------

A new stage (``make eco-ifma``, ``flow/ifma/eco.tcl``) works on the routed
database. It renames every net that shares its name with an instance,
extracts the wires and reads them back at both corners, repairs slew, setup
(now with the scan outputs timed) and hold, legalizes only the new and resized
cells, and routes again. OpenROAD's incremental global route could not follow
repair on a database read back from disk: repair crashed in
``GlobalRouter::getPinGridPositions`` without it and stopped with
``GRT-0703`` with it. The stage therefore routes every signal net again with
the routing stage's settings. On the extracted wires it read, with the trunk
fully annotated::

    before repair   setup -144.5 ps (scan outputs), hold -1.2 / -4.5 ps (slow / fast)
    repair          572 slew buffers, 89 resized cells, 424 hold buffers
                    setup left at -16.1 ps on scan_out[15] (6 endpoints)

Apart from the scan outputs, the worst setup path before repair had 40 ps to
spare.

The rerouted database read, on its own extraction after the stage::

    corner  setup_wns  setup_tns   hold_wns   hold_tns
    slow       -103.8    -1647.7      -15.5      -25.4      (all setup misses are scan outputs)
    fast         74.5        0.0       -8.4      -45.4

Second sign-off
---------------

The same command on the database after the ECO (run top-09, commit 6eed70f,
38 minutes) passes 23 checks, among them equiv, rtl, gatesim, crossings, power,
parasitics, lvs, drc (144 of the die's 720 windows drawn by sign-off), levels
and routing, and fails five::

    FAIL  structure    2 constant outputs and 31 unread inputs not listed under [[allow]]
    FAIL  slack        output_setup/func/SS -104.1 ps (u_lane4/scan_out[2] to scan_out[18]), 69 of 593
                       hold/func/SS -15.7 ps (scan_in[36] to u_issue/issue_mask_q[4]/SI), 4 of 10542
                       hold/func/FF -8.4 ps, 13 of 10542
    FAIL  electrical   slew/func/SS 53 pins over, worst output2010/A 0.405 ns (at most 0.32)
    FAIL  clocks       port_skew/func/SS/clk 50.3 ps (at most 41.65), 1 of 1380 port registers
    FAIL  ir           drop/VDD 1.7629 % (at most 1.8), 12.3 mV at input48 (63.369, 0.54)
                       drop/VSS 2.0596 % (at most 1.8), 14.4 mV at hold7190 (17.523, 0.81)

The structure items are facts of the AXI block that the first run could not
see: address bits 1:0, write bytes 1 to 3 and their strobes are never read, and
bit 0 of each response is always 0. They are now listed under ``[[allow]]``
with that reason, and ``signoff run signoff/ifma.toml --only structure`` on the
same database passes. The other four stand in ``signoff/pending``. Setup between
registers passes with +10.4 ps (``u_axi/hold`` to ``u_forward/entry_valid[5]``).

===============================  ============  ============
figure                           top-07        top-09
===============================  ============  ============
setup WNS, reg to reg, SS (ps)   -51.3         +10.4
output setup WNS, SS (ps)        -104.4        -104.1
hold WNS, SS / FF (ps)           -38.7 / -36.4  -15.7 / -8.4
slew pins over, SS               290           53
port registers over (SS)         32            1
clock skew, own registers (ps)   109.2         81.4
drop VDD / VSS                   not run       1.76% / 2.06%
power (mW, TT, top with tiles)   not run       169.5
cell area (um2)                  2,916         3,065
router violations, DRC, LVS      0, pass, pass  0, pass, pass
===============================  ============  ============

Own checks
----------

``make checks`` ran on these databases after the sign-off (``make -j2 signoff``
runs two of them at a time):

======================  ==========================================  ======
check                   figure                                      result
======================  ==========================================  ======
SLVT share              0.00% at both levels                        pass
four-state reset        0 unknown samples on 9 control outputs      pass
scan shift, tile        4 chains, 744 or 745 flops                  pass
scan shift, top         48 chains (32 through the tiles), routed    pass
flat skew               83.7 ps (clk, slow, late side)              pass
flat timing             func setup -85.9 ps, hold -8.9 / -8.4 ps    fail
drop at 1.25 times      2.899% (VSS at u_lane0)                     pass
======================  ==========================================  ======

The drop check failed in that run with 26.7% on VDD. It took every percentage
against 0.63 V, but sign-off solves the grid at 0.7 V (its power corner), so
every VDD node read 70 mV low. It now reads the supply from sign-off's own
script beside each file, and on the same files gives 2.899%. Note that the
worst figure, 20.3 mV at 1.25 times, is 3.22% of the 0.63 V slow-corner supply.
The flat timing misses are the same scan outputs and scan hops that the top's
own run lists.

What is left
------------

The scan outputs need setup repair from placement on, which the flow's
constraints have excluded since the first placement. The hold misses and the
slew pins come back after the ECO's full reroute, so a second ECO round, or an
incremental route once OpenROAD follows repair on a read-back database, is the
fix. The VSS drop sits in the south strip between the die edge and the south
tiles, where the top's grid has only its own M5 and M6 straps.
