=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it
and saw only the requirements and the plan. They worked concrete cases through
it (area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards) and
reported only faults they could show with a failing case. F1 came from a second
review of the plan. Every fix is now part of the specification. The ``+test=``
names are runs of the top-level testbench, and the scripts named are the
project's own.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Forwarding entries stayed live on a timer, and issue stalled when every
       entry was live. With ``FWD_DEPTH`` 8 and independent ops rotating over 12
       or 16 tags every op missed, and the unit ran at 8/11 ops per cycle (4/11
       at depth 4). The power virus, with two tags, still printed 1.0.
     - Serious
     - Entries are replaced least recently written, never on a timer, and
       ``FWD_DEPTH`` must be at least the latency plus one, so the unit never
       stalls for forwarding. The spine result register was dropped to bring the
       latency to 7, so the planned depth of 8 holds.
     - ``+test=rotating_tags`` (at least 12 rotating tags, independent and
       dependent, must print ``ops_per_cycle`` 1.0), ``+test=power_virus``, and
       the depth rule in the specification
   * - R2
     - Under the timer scheme, an op caught in the skid entry, or held on the
       pins with operands read earlier, could find its producer's entry freed
       and reused, and added its product to a stale accumulator.
     - Serious
     - Entries are replaced only by newer tags, and nothing is looked up while
       ops wait under the hold, so an accepted op always finds a producer that is
       still in flight.
     - ``+test=issue_hold``, with dependent ops in the port, skid and issue
       registers and ``op_valid`` held high against a low ``op_ready``
   * - R3
     - A lane disabled for part of a chain kept its old carry-save sum, and the
       first op after re-enabling added to it instead of to zero. A masked
       element's gated multiplier register kept the previous operand, and the
       merge added a stale product.
     - Serious
     - Each entry keeps a written-lanes mask, and a forwarded hit in a lane whose
       bit is clear takes a zero accumulator. A masked element's product half,
       correction and carry-in are forced to zero at the merge.
     - ``+test=lanes_masks``, which disables and re-enables a lane in mid-chain,
       also across an AXI reset, and mixes masks with forwarding hits
   * - R4
     - A single 52-bit carry network could not form the carry out of bits
       103:52, so a high half whose sum and carry vectors overflowed came out one
       too low.
     - Serious
     - Two carry networks give c52 and c104. The high half takes c52 as the
       merge's carry-in and is corrected on c104, and the low half is corrected
       on c52.
     - ``tb/ifma_model_check.sv`` against plain integer products, and
       ``+test=corners`` (all ones, carries across bit 52, both halves)
   * - R5
     - A stage gated by its incoming valid never cleared its own valid after a
       bubble, so ops were duplicated. A valid bit behind a gate that was closed
       during reset stayed X or 1 after it.
     - Serious
     - Every valid bit and every flop with a reset is on an ungated clock, and
       clock gates cover payload registers only.
     - ``+test=bubbles`` (a bubble after every op), ``+test=reset_lengths``
       from a random start state, the four-state reset simulation, and the
       sign-off gate-level runs from all ones and from random starts (not run
       yet: they need the final netlist)
   * - R6
     - The registered reset left ``op_ready``, the AXI ready signals,
       ``axi_bvalid`` and ``axi_rvalid`` high for one cycle after the reset was
       sampled, so a transfer completed into logic that was being reset.
     - Serious
     - Each of these outputs is the AND of its flop and the inverted registered
       reset.
     - ``+test=reset_handshake``, which asserts each reset in every cycle of an
       op handshake and of an AXI transfer, and ``+test=reset_lengths``
   * - R7
     - The tile was sized without scan flops, taps or repair growth. An 85 um
       tile at 52% fitted the synthesized area, but the swap to scan flops and
       the taps took the placed tile to about 55%.
     - Serious
     - Utilization is measured at global placement with scan flops, clock gates
       and taps, the core is sized from that area, and the outline grows to about
       400 x 220 um.
     - Floorplan check in CI, which fails outside 52% plus or minus one point
   * - R8
     - The tile's IR run fed its M6 pins along their whole length, and the top
       saw the tile only as current at its landings, so the M6 run between
       landings was in neither level's share.
     - Serious
     - The M7 strap pitch divides the column pitch, the tile's M6 straps are
       symmetric about its centre line, and the tile's own run is fed at exactly
       the landing points.
     - The tile's sign-off IR run with those sources, and the per-instance drop
       script, which adds both levels at 1.25 times the power
   * - R9
     - A completed-op count or sticky flag on ``axi_clk`` sampled ``clk`` events
       on every other edge and lost the rest.
     - Minor
     - Such counters and flags are ``clk`` flops, cleared only by the registered
       AXI reset and read over the synchronous path.
     - ``+test=axi_registers``, which checks the op count after a full-rate run
       and a one-cycle event in each ``clk`` phase
   * - R10
     - There was no alignment budget between the two clock pins, although the
       external divider adds its own delay to ``axi_clk``.
     - Minor
     - The specification sets a window of 30 ps between the rising edges at the
       two pins. The constraints add it to the uncertainty of the paths between
       the two clocks. As source latency on ``axi_clk`` it also struck the AXI
       ports, whose outside master runs on the same ``axi_clk``, and left a
       false hold miss of up to 60 ps there.
     - Sign-off timing with that uncertainty at both corners
   * - R11
     - With ``scan_en`` held at 1 in the flow, OpenSTA passed no clock edge
       through the ASAP7 gating cell, so the shift paths behind the gates went
       unrepaired.
     - Minor
     - The flow's constraints and the sign-off ``shift`` mode leave ``scan_en``
       free, so the clock passes the gates and ``scan_en``'s own paths are
       timed; only the ``func`` mode holds it, at 0.
     - Hold in the ``shift`` mode of every sign-off run, and the scan shift
       simulation
   * - R12
     - The SLVT share counted over both levels hid a tile above 28%.
     - Minor
     - The share is held at each level.
     - The SLVT script, per level
   * - R13
     - The locked cell ceiling, at twice the estimate, lets a level of up to
       three times the estimate pass the size check.
     - Minor
     - Not changed. The ceiling only guards against a runaway synthesis, since
       synthesis settings alone move the count by half.
     - The cell report, against the planned 28,000 and 15,000 cells
   * - F1
     - Register 5 holds 0. Op A on tag 5 adds 10 and leaves 10 in its entry. Long
       after A has finished, another instruction, or the core's other IFMA unit,
       writes 0 to register 5. Op B on tag 5 with a product half of 3 arrives
       with the correct 0 on its port, hits A's old entry and returns 13 instead
       of 3.
     - Serious
     - The scheduler sets the new input ``op_forward`` only when the newest
       value of the register is still in flight in this unit. A hit forwards
       from the entry only when it is 1, and otherwise takes the port value and
       rewrites the entry.
     - ``+test=external_writes``, in which other instructions also write the
       bench's register file and the bench sets ``op_forward`` from its own
       record of ops in flight
   * - R14
     - Spare flops that were fixed and dont_touch stopped clock tree synthesis
       (ODB-0370). A spare flop with its clock pin tied low is an unclocked
       register pin in the clock check, and a flop left tied off would need a
       new sink on a finished tree at the first metal fix, where the tile has
       only 2.6 ps of hold at FF.
     - Serious
     - Spare flops are fixed but not dont_touch. Their clock pins are on the
       ungated clock before the tree is built, their data is tied low, and they
       are stitched evenly into the chains with their scan pins on the chain.
       They join the finished tree instead of the builder's (L6).
     - The clock tree stage and sign-off's clocks check at both levels, and the
       scan shift simulation with the spare flops on the chains
   * - R15
     - The tile's pin-edge band had no spare group within 20 um. On a plain
       4 x 4 grid the first row would sit 9.4 um from the pin-edge side, inside a
       band about 20 um deep that holds the forwarding buffer (1,536 flops at
       depth 12), the merge and the adder, and it would be pushed out behind the
       band. A register there halfway between two columns would then be 24 to
       29 um from a group, in the one-cycle forwarding loop.
     - Serious
     - The first row stands inside the band at half its depth, and only about
       2 um behind the pins is kept free.
     - The spare-distance check (``make check-spares``) on the placed and routed
       tile
   * - R16
     - With two groups in each spine slice, which is about 87 um long and 25 um
       deep, port registers were left 34 um from a group.
     - Minor
     - Groups run along the spine's centre line about 15 um apart, six in each
       slice.
     - The spare-distance check on the top
   * - R17
     - An opening of the monitor keep-out in the abstracts gave the chip nothing
       usable, since the block's footprint is its whole outline and no supply
       reaches the box.
     - Minor
     - The abstracts stay whole. The monitor is placed inside the block by a
       later change of the block, and the integration notes give each box and
       what lies over it.
     - Mullingar-IFMA integration notes, section Monitor keep-out, and the
       hand-off read-back check (``make check-handoff``), which reads the
       abstracts
   * - R18
     - Utilization with the spares could not be measured, because spares created
       after global placement were absent from the database that the
       utilization check reads.
     - Minor
     - Spares are created and placed at the end of the global placement stage,
       ahead of the chain stitching.
     - Floorplan check in CI, which fails outside 52% plus or minus one point

Changes from the runs
=====================

These faults in the plan showed up in the layout runs rather than in review. Each
fix changed the plan and is now part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The scan chains were stitched by location at placement, so nearly every
       hop joined registers on two different clock-gate sub-trees. Only the
       trunk is common to such a pair, the 5% derates act on the rest, and the
       tile's hold repair put about 2,000 buffers on QN-to-SI hops, where they
       toggle with the data in the power virus (3,386 at the top).
     - Moderate
     - Once the tree is built, each domain's flops are stitched again in order
       of the clock gate that clocks them, so a chain leaves a sub-tree only a
       few times (19 times in the tile, 12 at the top).
     - The tree stage's hold repair count, the scan shift simulation of every
       chain, and sign-off hold in both modes
   * - L2
     - With 1.6 um M8 and M9 straps every 8 um, the top dropped 12.7 mV on VSS
       at ``u_lane0``'s supply pins and 14.4 mV in the south strip, so the
       combined drop at 1.25 times was 20.3 mV. That is 2.9% of the 0.7 V at
       which sign-off solves the grid but 3.2% of the 0.63 V at which timing is
       signed.
     - Serious
     - The mesh uses the layers' widest straps (2.0 um every 6.08 um), and the
       combined drop is held to 3% of both supplies (18.9 mV).
     - Sign-off IR drop at both levels, and the per-instance drop script
   * - L3
     - The tile's M5 strap pairs left 5.3 um without a strap along the east
       edge of the core. The tile's VDD drop peaked there at 0.596% against its
       0.6% share. Centring the pairs instead moved the VDD strap beside the
       keep-out 4.4 um away from the rows that end at it, and the drop there
       rose to 0.619%.
     - Minor
     - The pairs stay where they were, and a VDD strap runs just inside each
       side edge of the core.
     - Sign-off IR drop of the tile
   * - L4
     - The tile's timing view gives each input its setup and hold as single
       numbers, taken at the input slew that the tile's own constraints give and
       against one clock arrival inside the tile, and sets no slew limit. At the
       top some tile inputs saw 500 to 800 ps of slew that no repair looked at,
       and flat timing read a scan input 69.9 ps short and tile inputs 13.7 to
       14.3 ps shorter on hold than the top's view did (top-11).
     - Serious
     - Each data input of the view carries max_transition 80 ps, so that the
       top repairs the slew into the tile and sign-off checks it there. The top's
       flow keeps 16 ps more hold and, from routing on, 25 ps more setup at the
       tiles' clock pins than the clock's uncertainty, for the early and late
       derates over the tile's own insertion.
     - Sign-off slew at the top against the view's limit, and the flat timing
       check
   * - L5
     - A scan output of a tile crosses a north tile to the north edge: 170 um
       of wire, 107 um of it over the tile where no repeater can stand. The
       global router put one such wire on M3 in the free strip beside a tile;
       routed on M7 with jogs on M6 in the spine it still missed by up to
       9.9 ps after two ECO rounds (top-12).
     - Moderate
     - The top routes the worst tenth of its nets with resistance-aware layer
       assignment, and drives each scan output's wire with a BUFx12 at the
       tile's edge and a BUFx12f at the port. A tile budget of 150 ps instead of
       208 ps was tried and left the tile's clock-to-scan_out arc as it was
       (386 against 383 ps at the slow corner), since the tile already met it
       with some 50 ps in hand.
     - Sign-off output setup at the top in the functional mode
   * - L6
     - Spare flops on the clock when the tree was built, as R14 asks, were
       balanced poorly. At the top every spine register sits behind a column
       clock gate, and the free-running registers stand at the spine's west
       end, so spare flops in the spine slices and the strips spread the
       builder's tree of the free-running registers across the die: its skew
       at the slow corner rose from 33 to 182 ps, with 2,229 hold buffers
       against 869. In the tile eleven spare flops shared one leaf buffer
       across the core, and sign-off read 63.9 ps of clock-pin slew at the
       typical corner against 60 ps.
     - Serious
     - Both levels take the spare flops off the clock before the tree is built
       and hang them on the finished tree in the clock stage. The flops within
       30 um of each other share a tap, a buffer beside the nearest ungated
       clock net that arrives at least 40 ps before the mean and one at the
       flops' centre, and delay buffers at the centre bring them within about
       15 ps of the mean.
     - The clock-tree reports of both levels, sign-off's clocks check, flat
       skew, and the scan shift simulation with the spare flops on the chains
   * - L7
     - The spare flops behind each clock tap of the top formed a scan group of
       their own, ordered among the register groups by mean x. The chain then
       ran from the spine's west end to the south strip, on to the north strip
       and back, with hops of 93 and 185 um over the tiles, and the top's
       routing stage stopped on the first of them in the incremental global
       route of ``repair_design`` (GRT-0183, heap underflow in the 3D maze).
     - Moderate
     - Each spare flop follows its nearest register in the chain. A strip's
       spare flop is still about 80 um from any register, so its hops cross one
       tile straight on M7.
     - The top's routing stage, the scan shift simulation of every chain, and
       sign-off hold in both modes
   * - L8
     - Flat timing of the first complete 1.1 build (top-14) missed setup by
       8.9 ps on five scan inputs into the tiles, which sign-off's top session
       passed by up to 34.8 ps. Sign-off counts the input budget from the mean
       clock arrival over the top's registers, the tiles being macros; flat
       timing counts it over every register, and that reference lay 30.9 ps
       later. Repair had left a BUFx3 at the port and a BUFx2 on the wire, and
       the view hid the tile's own wire behind its pin from the last buffer.
       The ECO's incremental routes, which clear resistance-aware routing unless
       it is named, ran repaired nets on M2 and M3 in the gaps between tile
       columns.
     - Moderate
     - BUFx12f at each such port and as the last buffer ahead of each tile's
       scan input; the flow times the scan inputs against the mean over every
       register, measured after extraction; the routing stage names
       resistance-aware routing in every call; the ECO holds these paths
       through slew and setup repair.
     - The flat timing check on the release build, and the routing stage's
       ``FLW-0094`` line
   * - L9
     - The delay buffers of the top's spare-flop taps are chosen on the
       placement estimate at the clock stage, where the flops lie within about
       15 ps of the mean, but the strips' taps run some 80 um and their routed
       wires differ. In top-14 the strip flops arrived from 453.6 to 543.6 ps
       (late, slow corner) and flat skew read 90.0 ps; in top-15, with the same
       tree and other routes, ``spare33_flop`` arrived at 437.4 ps and flat
       skew read 108.5 ps against 100 ps.
     - Serious
     - Each round of the top's ECO measures every tap on the extracted wires
       against the mean late arrival of the other registers at the slow corner,
       and puts whole BUFx4 delay buffers (about 26 ps each) ahead of the buffer
       that drives a tap that lies more than 13 ps early. On top-15's routed
       database that is ``spare33_flop``, 42.3 ps early, which takes two. Late
       taps stay as they are: taking a delay buffer out stopped the ECO's
       router on signal 11 (top-16), and the latest of them still comes before
       the tiles' latest registers. The trunk buffers, whose inputs sit on the
       tree's nets, are not touched.
     - The flat skew check (78.3 ps in top-17), and the routing stage's
       reports ``route_spare_taps.txt`` and ``eco_spare_taps.txt``
