run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
lane-01,ifma_lane,synthesis,,,,,,2420,420b49b,first synthesis at FWD_DEPTH 8: 16215 cells
lane-02,ifma_lane,synthesis,,,,,,2643.7,9d7b54f,FWD_DEPTH 12: 17275 cells and 2977 flops
lane-03,ifma_lane,detailed placement,-12.7,-921.0,,,,2940.7,0944b55,scan_en to SE paths at the flow's 833 ps; reg-to-reg +44.7
lane-04,ifma_lane,global placement,,,,0.193,,2890.4,b6b5216,clean clone; utilization 52.00%
lane-05,ifma_lane,detailed placement,0.0,0.0,,,,2937.3,ae31623,ideal clocks; worst reg-to-reg +45.3 in the Booth stage
top-01,ifma,detailed placement,0.0,0.0,-56,,,2625.6,e149647,ideal clocks; -761/-20136 before repair; hold not repaired
top-02,ifma,detailed placement,0.0,0.0,,,,2625.3,76ec3d6,current RTL on the placed tile's views; ideal clocks
top-03,ifma,clock tree,1.2,0.0,9.9,,,3222.7,76ec3d6,placed tile's views; 7144 hold buffers; spine registers 521 ps slow against the tiles' 520
top-04,ifma,clock tree,1.3,0.0,10.0,,,3045.3,4d87091,routed tile's views; spine register skew 81 ps per side at slow
top-05,ifma,global route,0.2,0.0,-9.1,0,,,78a3169,M7 not derated; 3163 overflows with a quarter off M7; hold left on column 0 operand inputs at fast
lane-06,ifma_lane,clock tree,12.7,0.0,-2.4,,,3262.5,9fd4442,insertion 259/148 ps SS/FF; hold misses only scan_en to SE; 2061 hold endpoints repaired
lane-07,ifma_lane,detailed route,-16.7,-120.5,3.2,0,0,3243.5,a01210c,extracted setup 17 ps below the global-route estimate; SE slew up to 458 ps
lane-08,ifma_lane,signoff,-16.7,,6.4,0,0,3243.5,a21c6a7,first sign-off: slack; electrical and ir VDD 1.22% fail
lane-09,ifma_lane,detailed route,5.6,0.0,7.3,0,0,3308.3,a248aa1,global-route repair with 25 ps setup and 45% slew margins
lane-10,ifma_lane,signoff,5.6,0.0,7.3,0,0,3278.6,a248aa1,only ir fails: VDD 1.23% against 0.6% along the pin edge
lane-11,ifma_lane,signoff,10.1,0.0,6.8,0,0,3278.6,3914a22,VDD straps along both row edges: ir VDD 0.596% and VSS 0.506% against 0.6%; SIGNOFF PASS (clean-checkout release build)
top-06,ifma,detailed route,,,,0,0,,3914a22,clean-checkout build on the tile with edge straps; pins moved clear of the straps; 0 violations after 6 passes
top-07,ifma,signoff,-104.4,,-38.7,0,0,2916.2,3914a22,nets named as instances broke Yosys and SPEF annotation; slew 290 pins; port skew 32 registers
top-08,ifma,ECO,-103.8,-1647.7,-15.5,0,,,6eed70f,nets renamed; 572 slew and 424 hold buffers; full reroute; only scan outputs miss setup
top-09,ifma,signoff,-104.1,,-15.7,0,0,3064.7,6eed70f,"23 pass; open: scan-output setup, scan-hop hold, 53 slew pins, one port register, VSS drop 2.06%"
lane-12,ifma_lane,signoff,14.2,0.0,7.2,0,0,3129.8,a036d80,chains stitched again by clock sub-tree (860 hold buffers against 2824); M5 pairs centred and side-edge VDD straps; 7 RVT to LVT swaps took setup from -4.4 to +14.2 ps; SIGNOFF FAIL on ir VDD 0.619% beside the keep-out
lane-13,ifma_lane,signoff,18.6,0.0,2.6,0,0,3136.3,decd76b,M5 pairs back beside the keep-out with the side-edge straps; scan outputs within 208 ps of the mean clock; ir VDD 0.475% VSS 0.501%; SIGNOFF PASS 27 checks (clean-checkout release build)
top-10,ifma,ECO,-91.3,-2705.3,-7.5,0,0,,9c380cb,on lane-12; wider mesh; scan outputs timed; tile scan-output buffers; routed clean; extracted setup -91.3 ps on tile scan_out[2] (the tile's 495 ps arc) and -65.3 ps on a north tile's result output; stopped in the first ECO round once the in-session ECO had shown it routes incrementally
top-11,ifma,signoff,-28.4,-118.3,5.8,0,13566,2957.6,ec95fc4,first release build attempt on lane-13; buffers at every tile output; 2 ECO rounds in the routing session; 22 pass; hold slew port skew and IR pass (VDD 1.376% VSS 1.541%); fail: 6 tile scan outputs -28.4 ps; routing and LVS on the dropped router patches and the M9 supply pin short (fixed in 713129c)
top-12,ifma,signoff,-11.1,-30.7,7.8,0,0,3048.8,e979d84,clean-checkout build on lane-13 with views limiting input slew to 80 ps; routing DRC and LVS pass (713129c built); resistance-aware routing; 2 ECO rounds; 26 pass; open: 5 tile scan outputs -11.1 ps behind a BUFx4 and a BUFx3; flat skew 68.1 ps; flat setup -28.7 ps on scan inputs into the tiles
top-13,ifma,signoff,8.8,0.0,3.4,0,0,3063.9,284d8a5,"release run: routing stage onwards on top-12's tree with BUFx12 and BUFx12f on the scan outputs and 25 ps more setup at the tiles' clock pins; 2 ECO rounds (353 cells then none); SIGNOFF PASS 29 checks; own checks pass (flat setup +4.9 ps, flat hold +8.0 ps, flat skew 73.4 ps, combined drop 17.05 mV)"
lane-14,ifma_lane,signoff,,,,0,,,9e5f847,release 1.1 build from an empty folder with 16 spare groups on the builder's tree; clocks fail: 63.9 ps clock-pin slew at TT on spare08_flop (eleven spare flops on one leaf buffer); rest of the run stopped with it
lane-15,ifma_lane,signoff,12.3,0.0,8.7,0,0,3160.3,e2afe96,release 1.1 build from an empty folder; spare flops hung on the finished tree through shared taps; ECO stage stopped at 95f5f0d on scan_out[3] -41.9 ps (a spare flop ended chain 3) and the folder ran on from the clock tree at e2afe96; clocks (slew 46.1 ps) slack routing DRC LVS pass; rtl equiv structure crossings gatesim power ir stopped in Yosys on a cell and a wire of one name (clk_spare_tap0) and 52 tap nets had partial parasitics (fixed in ba3f788); spare distance 16.96 um
lane-16,ifma_lane,route,,,,,,,ba3f788,release 1.1 tile from the clock tree stage in lane-15's folder with the spare clock buffers named apart from their nets; stopped in detailed routing by the end of the session
lane-17,ifma_lane,route,,,,,,,fd9a91a,release 1.1 build from an empty folder; stopped by hand in the tile's detailed routing once the top's routing stage on the development build had stopped with GRT-0183 on a spare flop's scan hop (spare flops chained across the die)
lane-18,ifma_lane,signoff,16.5,0.0,4.6,0,0,3160.6,0de0696,"release 1.1 build from an empty folder (make -j2 signoff); spare flops follow their nearest register in the chains; SIGNOFF PASS 27 checks; clock-pin slew 45.8 ps; port skew 17.5 ps; IR VDD 0.489% VSS 0.486%; 18.33 mW; 932 hold buffers; 19,572 placed cells"
top-14,ifma,signoff,12.7,0.0,8.1,0,0,3131.8,0de0696,"release 1.1 build from an empty folder (make -j2 signoff) on lane-18's views; 38 spare groups; 2 ECO rounds (499 cells; then setup +7.8 hold +8.1 ps on the flow's extraction); SIGNOFF PASS 29 checks; reg setup +16.0 ps; IR VDD 1.276% VSS 1.568%; 173.05 mW; own checks pass except flat timing: func setup -8.9 ps at slow on five scan inputs into the tiles (+34.8 ps on the top's view); flat skew 90.0 ps set by two strip spare flops; combined drop 17.10 mV"
lane-19,ifma_lane,signoff,16.5,0.0,4.6,0,0,3160.6,5459cf2,"release 1.1 build from an empty folder (make -j2 signoff), tile inputs as in lane-18 and the same figures; SIGNOFF PASS 27 checks, signed off again in each restart of the make"
top-15,ifma,route,-4.3,-4.3,10.0,0,,,122d0a2,"release 1.1 build in lane-19's folder, the top's routing stage built three times (5459cf2 stopped by hand; 15eea4a stopped on signal 11 in the ECO's resistance-aware incremental route; 122d0a2 complete); scan inputs into the tiles on BUFx12f port and last buffers, held through the ECO's setup repair; flow's slack against the flat mean (+21.4 to +26.8 ps measured); flat timing +4.3 ps setup +4.6 ps hold PASS; flat skew 108.5 ps FAIL (spare33_flop 437.4 ps); sign-off not finished at landing (25 checks passed, none failed)"
lane-20,ifma_lane,signoff,16.5,0.0,4.6,0,0,3160.6,4f2ec49,"release 1.1 build from an empty folder; the tile's stages and views built at 1f18be6 (nothing that the tile reads changed after), netlist equal to lane-19's and the same sign-off figures; SIGNOFF PASS 27 checks, signed off again at 4f2ec49"
top-16,ifma,ECO,-5.4,,1.6,0,,,93b5210,"release 1.1 build in lane-20's folder; the ECO's first round balanced the spare taps by adding two delay buffers to one tap and taking out eight on six others, and its detailed route stopped on signal 11 in pin access; before the ECO the same figures as top-15 (setup -5.4 ps against the flat mean, hold +1.6 ps, 81 slew violations)"
top-17,ifma,route,-4.2,-4.2,10.0,0,,,4f2ec49,"release 1.1 build in lane-20's folder; the ECO added two delay buffers to clk_spare_tap20 (spare33_flop 444.5 to 483.6 ps against a mean of 479.7 ps) and ran two rounds (423 + 30 cells); flow's slack against the flat mean; own checks: flat timing +4.1 ps setup +4.6 ps hold PASS, flat skew 78.3 ps PASS, SLVT, reset, tile scan shift and spare distance PASS"
lane-21,ifma_lane,signoff,16.5,0.0,4.6,0,0,3160.6,523bcb5,"clean build from an empty folder (make -j2 signoff) with scan_en free in the shift mode; netlist and func figures as lane-20; SIGNOFF PASS 27 checks; shift setup +6,287.7 ps (scan_en to an SE pin), shift output setup +3,884.7 ps, shift hold +4.6 ps at FF; shift port-register skew 29.6 ps over all 2,993 registers (limit 500 ps)"
top-18,ifma,signoff,5.8,0.0,9.8,0,0,3138.0,523bcb5,"clean build from an empty folder (make -j2 signoff) on lane-21's views with scan_en free in the shift mode; layout as top-17 (two delay buffers on clk_spare_tap20; 2 ECO rounds, 423 + 30 cells); SIGNOFF PASS 29 checks; reg setup +21.8 ps; output setup +5.8 ps (u_lane3/result_data[8] to result_data[200]); shift setup +5,657.9 ps (scan_en to u_lane7/scan_en), shift hold +9.8 ps at FF; IR VDD 1.346% VSS 1.498%; 173.32 mW; timed endpoints 26,957 (22,362 in top-14); own checks pass: flat timing +4.1 ps setup +4.6 ps hold, flat skew 78.3 ps in both modes, combined drop 17.12 mV"
