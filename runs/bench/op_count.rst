Completed-op counter past 2^21 results
======================================

The top's mutant check leaves one counter mutant alive, bit 20 of ``op_count``
inverted at the flop output (``u_axi.op_count[20]``, in the release build's
sign-off and in CI). Every reader of the flop sees the inverted bit, the
counter's own hold and increment paths included, so the stored bit toggles in
every ``clk`` cycle. ``axi_clk`` is ``clk`` divided by two and in phase, so every
``OP_COUNT`` read lands in the phase where the bit is right. That holds until an
increment carries into bit 20 in the other phase. From then on every read is off
by 2^21. The eleven runs of the main bench stay far below 2^20 results.

The run
-------

``make test-op-count`` builds a second bench top, ``ifma_count_tb``, with
Verilator and runs it once. It presents one op in every cycle, with tags
rotating over all 256 so that ``op_forward`` is always 0, and reads
``OP_COUNT`` back to back, one read every two ``axi_clk`` cycles. Each read is
compared with the number of ``result_valid`` cycles that ended at or before the
edge of its AR handshake (Mullingar-IFMA interface, AXI4-Lite registers). The
bench also requires ``op_ready`` high throughout, results in tag order and a
final count equal to the ops sent.

2^20 results take an even number of cycles, so a steady stream would put the
carries at 2^20 and 2^21 in the same phase, and the mutant shows only in one of
the two phases. The bench therefore leaves one bubble after 3 x 2^19 ops and
fails if the two carries fall in the same phase, or if the count never reaches
2^21.

===============  ====================================================================
Command          ``make test-op-count`` and ``make test-op-count-selftest``
Simulator        Verilator 5.046, ``--binary --timing -O3``, one thread, built with 4 jobs
RTL              commit 1355e6b (``rtl/`` unchanged since the freeze at b36f2d7)
Length           2,101,248 ops, 2,101,315 ``clk`` cycles, 525,322 reads
Run time         simulation 3.6 to 6.8 s, whole target with the build 17 to 24 s
===============  ====================================================================

Results
-------

=================================================  ==========  ==========================================
RTL                                                verdict     first failing read
=================================================  ==========  ==========================================
``rtl/``                                           BENCH PASS  none
copy with bit 20 of ``op_count`` inverted          BENCH FAIL  edge 2,097,191: read 0x0000_0000, expected 0x0020_0000
same copy, bench started one cycle later           BENCH FAIL  edge 1,048,617: read 0x0030_0002, expected 0x0010_0002
=================================================  ==========  ==========================================

The passing run printed::

    count reached 00100000 at edge 1048612, between two axi_clk edges
    count reached 00200000 at edge 2097189, an axi_clk edge
    ops accepted 2101248, results 2101248, OP_COUNT reads 525322 (263176 past 2^20), last read 2101248
    BENCH PASS

The mutant copy is made by ``make test-op-count-selftest`` from
``tests/cases/op_count_bit20.patch``, which inverts the bit at every reader as
the mutant does. Against it the run stops at the error limit::

    ERROR at 1746959.687 ns, edge 2097191: OP_COUNT read 00000000 (rresp 00), expected 00200000
    ERROR at 1746963.019 ns, edge 2097195: OP_COUNT read 00000004 (rresp 00), expected 00200004
    BENCH FAIL

The third row was a scratch copy of the bench with one more cycle before the
first op. It moves the catch to the first carry, which shows that the bubble,
not the start, decides where the mutant is caught. The eleven runs of the main
bench, built the same way, all pass on the mutant copy, as the mutant check found.

Where it runs
-------------

The whole target takes well under two minutes but is not part of ``make ci``.
With the build options that sign-off uses for its benches (C++ at ``-O1``) the
simulation took 5.0 s. Sign-off does not run it, because it is not listed in the
top's configuration.

Not checked
-----------

The wrap at 2^32 was not reached, since it takes about 4.3 billion cycles
(three hours or more at this speed). Result data is not compared in this run,
and ``OP_COUNT`` is not read across an AXI reset here.
