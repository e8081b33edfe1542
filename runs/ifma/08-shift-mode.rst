Shift mode with scan_en free, both levels
=========================================

The ``shift`` mode's constraints of both levels held ``scan_en`` at 1 by case
analysis. A constant pin starts no path, so ``scan_en``'s own paths (the port,
its buffer tree, the SE pin of every scan flop, the test enable of every clock
gate and the gate at each ``scan_out``) had no check in any sign-off mode. With
the test enable at 1, OpenSTA also carries no clock through
``ICGx1_ASAP7_75t_R``, so every register behind a clock gate was an
unconstrained endpoint in ``shift``; its scan hops were checked only at the SI
pins in ``func``. The ``func`` mode holds ``scan_en`` at 0 and is unchanged.

Changes (523bcb5):

* ``constraints/ifma_shift.sdc`` and ``constraints/ifma_lane_shift.sdc`` leave
  ``scan_en`` free. It keeps the tester's 3,000 ps budget against ``clk``, as
  the port budgets of the specification give it.
* ``scripts/flat_timing.tcl`` takes the clock arrivals in both modes, and the
  flat skew check judges both.
* The top's unread-input waiver names the 192 operand bits that never enter the
  array (bits 63:52 of each of the eight multiplicand and multiplier elements)
  instead of all 1,024 operand bits.

The flow reads none of these files, so the layout is the flow's result at
4f2ec49 again; the routing stage's log gives the same spare-tap edits and ECO
rounds as top-17 (two delay buffers on ``clk_spare_tap20``, 423 and 30 cells).
Its spare-tap reports before and after the ECO are identical to top-17's
(``runs/ifma/top-17-spare-taps.txt``), and so is the routed picture
(``runs/ifma/route.png``).

The build
---------

A clean checkout of 523bcb5 beside the locked limits, with an empty build
folder under /var/cache, ran ``make -j2 signoff SIGNOFF_JOBS=6`` on 15 cores.
The runs are lane-21 and top-18.

The make ran from 00:01 to 04:14 UTC (253 minutes) and exited 0: both levels
give SIGNOFF PASS and every own check passes.

Top, top-18
-----------

SIGNOFF PASS, 29 checks, on lane-21's views.

==============================  ==========  ====================================
item                            slack (ps)  path
==============================  ==========  ====================================
func setup, SS                  +21.8       ``u_issue/skid_valid`` to
                                            ``u_forward/issue_acc_zero[7]``
func output setup, SS           +5.8        ``u_lane3/result_data[8]`` to
                                            ``result_data[200]``
func hold, FF                   +9.8        ``axi_arvalid`` to
                                            ``u_axi/axi_rdata[2]``
shift setup, SS                 +5,657.9    ``scan_en`` to ``u_lane7/scan_en``
shift output setup, SS          +3,068.5    ``scan_en`` to ``scan_out[28]``
shift hold, FF / SS             +9.8 /      as in ``func``
                                +23.3
==============================  ==========  ====================================

Sign-off timed 26,957 endpoints (22,362 in top-14, with ``scan_en`` held in
``shift``) under one exception (two before: the shift mode's case analysis is
gone). In ``shift`` every one of the top's 4,511 ``clk`` registers is on a port
path; their port-register skew is 59.8 ps at SS (``spare30_flop`` at 508.8 ps
against a mean of 449.0 ps), within the shift limit of 500 ps. In ``func`` it is
9.5 ps over 1,384 port registers. The structure check lists 223 unread inputs
(the 192 operand bits and 31 AXI bits) and finds no waiver name that matches
nothing. Clock-pin slew 29.0 ps at TT, IR VDD 1.346% and VSS 1.498%, power
173.32 mW, cell area 3,138.0 um2; routing, LVS and DRC pass (0 judged markers in
144 of 720 windows; 191,442 markers of stock-class rules not judged). The
excerpt is ``runs/ifma/top-18-signoff.txt``.

Own checks
----------

``make -k checks`` in the same make; the excerpts are in
``runs/ifma/top-18-checks.txt``.

* Flat timing PASS. ``func``: setup +4.1 ps at slow (``scan_in[13]`` into
  ``u_lane3``, the path of top-17), hold +4.6 ps at fast. ``shift``: setup
  +3,078.7 ps at slow, hold +20.9 ps at slow and +4.6 ps at fast. In top-17,
  with ``scan_en`` held, the shift sessions read +6,557.1 ps of setup and +9.8 ps
  of hold at fast: the registers behind the clock gates now take part.
* Flat skew PASS, 78.3 ps in both modes (``spare15_flop`` at 467.6 ps to
  ``u_lane2/spare09_flop`` at 545.9 ps, slow corner, late side). The shift
  sessions give the same arrivals as the functional ones.
* Combined drop PASS, 17.12 mV on VSS at ``u_lane0`` (2.72% of 0.63 V); SLVT
  0.00% at both levels; reset; scan shift of every chain at both levels; spare
  distance 16.85 um in the tile and 16.58 um from a top register.
* ``make selftest-checks`` on this build's placed databases: each check fed a
  bad input fails, the flat skew check now on both modes' sessions.

After the make, ``make handoff``, ``make check-handoff``, ``make ir-maps`` and
``scripts/keep_out_table.tcl`` ran on the same build (see below).

Tile, lane-21
-------------

SIGNOFF PASS, 27 checks. The ``func`` figures are lane-20's: setup +16.5 ps at
SS, hold +4.6 ps at FF, clock-pin slew 45.8 ps, IR 0.489 / 0.486%, 18.33 mW.
In ``shift``, slow corner:

==============================  ==========  ====================================
item                            slack (ps)  path
==============================  ==========  ====================================
setup, to a register            +6,287.7    ``scan_en`` to ``array_rows[53]`` SE
setup, to an output             +3,884.7    ``scan_en`` to ``scan_out[2]``
hold, to a register             +20.9       ``array_rows[780]`` to
                                            ``spare13_flop`` SI
hold, to an output              +63.3       ``scan_en`` to ``scan_out[3]``
==============================  ==========  ====================================

Hold at FF is +4.6 ps in both modes, on the same scan hop. Every one of the
2,993 registers is now on a port path in ``shift`` (``scan_en`` reaches each SE
pin), and sign-off's port-register skew reads 29.6 ps at SS against the shift
limit of 500 ps (5% of 10 ns); in ``func`` it is 17.5 ps over 244 port
registers. The crossings check now lists its items for ``shift`` as well (4
items, 2 in lane-20). The excerpt is ``runs/ifma_lane/lane-21-signoff.txt``.

After the make
--------------

* ``make handoff`` and ``make check-handoff`` pass: 16 parts, every view present
  and read back, the ``shift`` SDC of each level read with its clocks at
  10 ns, and both spare lists (16 tile groups with 176 spares, 38 top groups
  with 418).
* ``make ir-maps IR_TILE_RUN=lane-21 IR_TILE_COMMIT=523bcb5 IR_TOP_RUN=top-18
  IR_TOP_COMMIT=523bcb5`` wrote ``runs/ir/`` (combined drop 17.12 mV on VSS at
  ``u_lane0``; worst bump 26.20 mA on VDD, 32.75 mA at 1.25 times), and ``make
  handoff`` then took the new copy; ``make check-handoff`` passed again.
* ``scripts/keep_out_table.tcl`` passed on the final databases, with 171 signal
  nets of the tile over the box, two of them clock nets, as the integration
  notes give.
* ``make picture-route-ifma`` did not run: ``xvfb-run`` is not on this machine.
  The final stage's own picture (``runs/ifma/route.png``) was made without it.

What was not done
-----------------

Release 1.0 was not signed off again under the present ``shift`` settings.
