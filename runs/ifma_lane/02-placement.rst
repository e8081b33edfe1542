Tile placement
==============

The first placement of the tile (commit 0944b55, ``make place-ifma_lane``) met
every register-to-register path but missed on ``scan_en``::

    WNS -12.7
    TNS -921.0
    -12.7    8      8      scan_en      u_forward_buffer.entry[2].carry[30]$_DFF_P_/SE
    44.7     8      2      input_multiplicand[50]$_DFF_P_/QN    array_rows[281]$_DFF_P_/D

The flow's SDC leaves ``scan_en`` free, so that hold repair sees the shift
paths, and at 833 ps the enable must reach 2,977 SE pins through eight
buffers. Detailed placement now runs one more setup repair and legalizes
again, since legalization alone had cost 3.5 ps on that tree. Sign-off holds
``scan_en`` constant in both modes, so these paths are the flow's own.

The core is sized from the synthesized area plus the scan swap and the taps
(2,644 + 217 + 30 um2 at 52%, plus the 100 um2 keep-out). Global placement
keeps none of the placer's virtual buffers, so the figure does not move with
timing.

=====================  ==========  ==========
figure                 0944b55     ae31623
=====================  ==========  ==========
WNS at SS (ps)         -12.7       0.0
TNS at SS (ps)         -921.0      0.0
worst reg-to-reg (ps)  +44.7       +45.3
utilization, global    52.00%      52.00%
utilization, detailed  52.91%      52.84%
=====================  ==========  ==========

A band of the accumulate-side registers fenced along the pin edge gave the
plan's picture but cost 24 to 35 ps on the Booth stage, so it was dropped and
the arrangement is left to the pins. The picture (``place.png``) shows the
input registers along the pin edge, the Booth array in the west two thirds
around the keep-out and the forwarding entries in the east third. Clocks are
ideal here. Hold, the clock tree and routing were not run in this record.
