run,level,stage,outline_um,cells,cell_area_um2,utilization_pct,slvt_pct,wns_ps,tns_ps,hold_ps,overflow,drc,result
push_lane_outline,push_lane,place,182.088 x 91.044,45300,6296,57.7,7.7,-137.2,-137.2,,,,wso missed its 50%/50% budget; clk met by +99.5 ps; outline derived from this run
wrapper_budget,push_lane,place,194.400 x 97.200,43822,6194,49.9,7.6,152.7,0,,,,wrapper ports at 40% of wrck; all groups met
fgp_array_first,fgp_array,place,845.856 x 208.710,,,,,,,,,,stopped: 32 unconstrained scan_out endpoints
fgp_array_legalize,fgp_array,place,845.856 x 208.710,,,,,,,,,,stopped: DPL-0036 on a register over a partition
fgp_array_stub,fgp_array,place,845.856 x 208.710,25293,3848,89.1,5.2,-95.6,-101.9,,,,scan_out[33] through a chain stub in the spine
push_lane_place,push_lane,place,194.400 x 97.200,44398,6262,50.3,7.8,117.3,0,,,,all groups met; floorplan check 5 passed 1 open; early sign-off PARTIAL
fgp_array_place,fgp_array,place,845.856 x 208.710,25158,3790,89.0,3.3,159.6,0,,,,all groups met; floorplan check 5 passed 1 open; early sign-off PARTIAL
push_lane_cts_leaf,push_lane,cts,194.400 x 97.200,46781,6554,51.9,7.7,-7.0,-35.5,6.0,,,SRAM clocks on tree leaves up to 567 ps at SS; 1317 hold buffers; misses in the crossing bound only
push_lane_cts_levels,push_lane,cts,194.400 x 97.200,46781,6554,51.9,7.7,-7.0,-35.5,6.0,,,-balance_levels changed nothing
push_lane_cts,push_lane,cts,194.400 x 97.200,46558,6539,51.8,7.7,-7.8,-44.9,6.2,,,a BUFx8 at each SRAM clock pin; 1086 hold buffers; 15 misses in the crossing bound; clk group +18.1 ps
push_lane_cts_trim,push_lane,cts,194.400 x 97.200,46115,6506,51.6,7.8,0.8,0,6.3,,,trial not committed: two delay buffers fewer on the port branch; 645 hold buffers
push_lane_route_first,push_lane,route,194.400 x 97.200,46781,6554,51.9,7.7,-38.4,-2771.9,-8.7,0,,stopped: detailed_route refused -bottom_routing_layer (DRT-0509); global route of the first tree without repair
push_lane_route_rebase,push_lane,route,194.400 x 97.200,,,,,,,,0,,stopped by hand during repair at global route to route the committed tree
push_lane_route_trim,push_lane,route,194.400 x 97.200,46051,6502,51.6,8.4,-0.1,-0.1,-7.4,0,,global route only on the trial tree; one hold miss at FF after the incremental reroute
push_lane_route,push_lane,route,194.400 x 97.200,46433,6530,51.8,8.2,0.1,0,-11.2,0,0,detailed route clean in 37 min; stopped at fill: DPL-0050 no LVT fillers; no routed database written
push_lane_chains,push_lane,place,194.400 x 97.200,44262,,50.2,,167.2,0,,,,scan chains stitched: 4 chains of 1239-1240 flops with 10 lockups; floorplan check 6 of 6
push_lane_cts_bound,push_lane,cts,194.400 x 97.200,,,,,-16.0,-133.3,6.0,,,misses only in the clk-to-wrck bound of one period from tile_write_data; bound set to two periods
push_lane_final,push_lane,final,194.400 x 97.200,46684,6553,51.9,,70.1,0,-3.7,0,0,first whole sign-off OPEN: 22 passed; hold at FF on input ports and on bist_mode; port-register skew 86.6 ps
push_lane_eco_hold,push_lane,eco,194.400 x 97.200,,,,,,,,,,stopped: 157 hold buffers; incremental detailed route at a million markers in its first pass
fgp_array_cts_trial,fgp_array,cts,845.856 x 208.710,,,,,-314.3,-80182.7,4.2,,,trial on placed partition views; port registers spread 446 ps at SS
fgp_array_ir_grid,fgp_array,floorplan,845.856 x 208.710,,,,,,,,,,scaled IR: 33% with M8/M9 at 48 um pitch; 8.1% at 12 um; 5.7% at 8 um with M7 at 5.4 um
fgp_array_spine12,fgp_array,place,845.856 x 208.710,25132,,,,-127.9,-475.7,,1708,,global route probe: 1708 gcells of horizontal overflow in the 12 um spine
fgp_array_m7dense,fgp_array,route,845.856 x 208.710,,,,,,,,,,stopped: global route with M7 straps at 5.4 um had not converged after 37 extra iterations
fgp_array_spine24,fgp_array,place,845.856 x 220.590,25186,,,,2.7,0,,0,,24 um spine: no overflow in a global route probe
push_lane_pass2,push_lane,final,194.400 x 97.200,44673,6566,52.0,8.6,94.1,0,-4.1,0,0,sign-off 27 passed; hold -4.1 ps at FF on one endpoint; one-buffer ECO crashed the detailed router
fgp_array_pass2,fgp_array,final,845.856 x 220.590,25175,4698,84.7,4.5,-20.3,-97.8,-9.7,0,0,trunk and balanced tree; setup -20.3 ps at SS (tile_in), hold -9.7 ps at FF, scan_out[35] shift hold -454 ps
push_lane_pass3,push_lane,final,194.400 x 97.200,46114,6763,53.0,8.1,88.3,0,4.1,0,0,SIGNOFF PASS (28 passed); route hold margin 20 ps; 2713 hold buffers at global route
fgp_array_pass3,fgp_array,final,845.856 x 220.590,24392,5029,84.9,4.0,-247.0,-3088,-3.9,0,0,hold repaired on the placement estimate; scan_out[35] shift hold met; setup -247 ps at the tile input; slew 32 pins; sign-off 26 passed
fgp_array_pass4,fgp_array,final,845.856 x 220.590,24392,4641,84.7,4.9,11.1,0,-2.8,0,0,hold repaired on the global routes and in the ECO round on extracted wires; setup met; hold -2.8 ps at FF on 7 endpoints; slew 40 pins; clock-pin slew 63.2 ps at TT
push_lane_rebuild,push_lane,final,194.400 x 97.200,46114,6763,53.0,8.1,88.3,0,4.1,0,0,rebuilt from an empty build folder at 267e742; SIGNOFF PASS with the recorded figures
fgp_array_pass5,fgp_array,final,845.856 x 220.590,24392,4650,84.7,4.9,3.7,0,5.4,0,0,patch round (clock leaves, slew with 10% margin, hold 10 ps, whole block routed again on kept guides) and trim (3 Vt swaps); setup and hold met in every mode; slew 12 pins; flat timing met
fgp_array_pass6,fgp_array,final,845.856 x 220.590,24392,4694,84.7,4.8,13.5,0,1.9,0,0,SIGNOFF OPEN (28 passed; open electrical on 2 slew pins); patch with 441 repeaters on 206 long nets; setup and hold met in every mode; flat timing met
fgp_array_pass7,fgp_array,final,845.856 x 220.590,24392,4694,84.7,4.8,11.1,0,2.2,0,0,SIGNOFF PASS (29 passed); patch moves the guides of three 200 um scan wires along the south edge strip from M2 to M6; setup and hold met in every mode; flat timing met; port skew open
push_lane_clean,push_lane,final,194.400 x 97.200,46114,6763,53.0,8.1,88.3,0,4.1,0,0,make signoff THREADS=12 from a clean checkout of 57f7304; databases byte for byte as recorded; SIGNOFF PASS (29 passed) in two runs; the second preceded the top's
fgp_array_clean,fgp_array,final,845.856 x 220.590,24392,4694,84.7,4.8,11.1,0,2.2,0,0,make signoff THREADS=12 from a clean checkout of 57f7304; GDS byte for byte the seventh pass's; SIGNOFF PASS (30 passed; levels and record judged) right after the partition's second run; own checks as the seventh pass; port skew open
push_lane_balance,push_lane,final,194.400 x 97.200,46114,6763,53.0,8.1,88.3,0,4.1,0,0,seventh pass's partition with the views' port-register arrival file; SIGNOFF PASS (29 passed; goals judged with die area 18896 um2)
fgp_array_balance,fgp_array,final,845.856 x 220.590,24392,4694,84.7,4.8,19.3,0,1.5,0,0,trim with the clock balance across the levels (30 clock buffers swapped); SIGNOFF PASS (29 passed; levels judged in a second run after the partition's); own checks pass but port skew (24 at SS and 34 at FF beyond 62.5 ps)
fgp_array_taps,fgp_array,patch,845.856 x 220.590,,,,,-0.5,,-30.5,0,0,patch with 110 clock delay buffers and 9 taps moved up for port skew; trim could not mend hold at a scan path; stopped
push_lane_views,push_lane,final,194.400 x 97.200,46114,6763,53.0,8.1,88.3,0,4.1,0,0,clock balance build's partition with views that limit every input pin to 320 ps; SIGNOFF PASS (28 passed; record written); a build from an empty folder at 3e1c728 gave every file byte for byte
fgp_array_views,fgp_array,route,845.856 x 220.590,33626,4617,,,-49.0,-83.1,-43.5,0,0,top from its floorplan on the views with the pin slew limit; the ECO round then crashed in repair_timing (UnbufferMove; signal 11) and runs without buffer removal since
fgp_array_views,fgp_array,eco,845.856 x 220.590,,,,,-29.1,-29.1,3.6,0,0,ECO round without buffer removal on the scratch build (583 new or resized cells; 0 DRC); 3 slew misses left for the patch stage (one at the partition pin u_lane_0/scan_in[0]); the build from an empty folder reached the same route database byte for byte
push_lane_mends,push_lane,final,194.400 x 97.200,46114,6763,53.0,8.1,88.3,0,4.1,0,0,mended RTL (credit window at 2 or 3 lanes) from an empty build folder with the flow of 604862c; figures of the earlier build; SIGNOFF PASS (29 passed; record 18 of 18)
fgp_array_mends,fgp_array,route,845.856 x 220.590,34020,,,,-52.1,-176.6,-10.7,0,0,mended RTL (intake at mask 0; MBIST start against an enable change; asynchronous TAP reset) on the mended partition; CTS SS setup -37.6 ps; detailed route 0 violations in 64 minutes
fgp_array_mends,fgp_array,final,845.856 x 220.590,34648,4747,84.7,5.2,21.3,0,4.3,0,0,SIGNOFF FAIL (28 passed; electrical: 14 loads of net5718 at up to 327.0 ps at FF and wire6798/A at 320.1 ps at SS; record: new layout figures); setup and hold met in every mode; flat timing met; port skew 38 at SS and 37 at FF
push_lane_corner_spef,push_lane,final,194.400 x 97.200,46114,6763,53.0,8.1,88.3,0,4.1,0,0,ECO onward with the flow of 6a33791 (SPEF read for each corner); no round at this level, so database and views unchanged; SIGNOFF PASS with the release bars (29 passed; record 18 of 18)
fgp_array_corner_spef,fgp_array,final,845.856 x 220.590,34330,4724,84.7,5.2,10.2,0,4.7,0,0,ECO onward with the flow of 6a33791 (SPEF read for each corner): 296 ECO cells and 56 hold buffers; patch 3 repeaters and 6 slew and 12 hold buffers; trim 21 swaps; SIGNOFF PASS (29 passed; record written), then SIGNOFF PASS with the release bars (30 passed; record 19 of 19); worst slew 298.6 ps at SS; flat timing met (capture SS +0.8 ps); port skew 17 at SS and 15 at FF
