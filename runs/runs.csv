run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
lane_synth,mpm_lane,synthesis,-0.003,,,,,16642,"67,156 cells; slack by synthesis' layout estimate"
top_synth,mpm,synthesis,-0.073,,,,,10369,"18,420 cells, lanes as black boxes; worst clk path match_ready to u_out_buffer.head_data by synthesis' timing without wires"
lane_pairs_west,mpm_lane,global_route,0.0019,0,0.0090,72289,,,"placed WNS +0.0195 TNS 0; figures after the tree; global route stopped (GRT-0116)"
lane_pairs_east,mpm_lane,global_route,-0.3385,-65.586,,15344,,,"placed WNS +0.0198 TNS 0; after the tree +0.0064 and hold +0.010; 1255 setup ends after route repair"
lane_rtl_update,mpm_lane,global_route,-0.1659,-10.480,,4548,,20075,"new RTL; placed WNS +0.0171 TNS 0, area 18843; after the tree +0.0018 and hold +0.010; 327 setup ends, 0 hold"
lane_wire_price,mpm_lane,global_route,-0.1988,-24.025,,3407,,19734,"wire-priced synthesis, not kept; placed WNS +0.0207, area 18871; 757 setup ends"
lane_channel_density,mpm_lane,global_route,,,,43047,,19112,"60% density in the north half of the confirm channels, taken back; placed WNS +0.0149; after the tree +0.0025; global route stopped (GRT-0116)"
lane_clock_wires,mpm_lane,cts,0.0014,,0.0094,,,,"clock wires priced as M5 and -max_skew 40, taken back: insertion at the flops rose from 371 to 397 ps; the skew that the report shows is measured to clock-gate pins"
lane_m4_pins,mpm_lane,placement,0.0181,0,,,,,"commit 3c58901; every pin on M4, chains end beside their ports, rows 1 um from the macros; after the placed repair; utilization 59.4%, SLVT 8.7%"
top_first_place,mpm,placement,-0.0176,-1.544,,,,,"commit 3c58901; real lane views, scan_en held; after the placed repair, 224 failing ends, lane match port into the queues; SLVT 7.0%"
lane_full3,mpm_lane,final,-0.1127,-6.607,0.0058,4992,0,20010,"first route of the session, settings of e3be786; 271 setup ends at SS; views written; sign-off run lane_whole3"
top_full7,mpm,final,-0.0280,-1.379,-0.0258,,0,127616,"on the lane views of lane_full3; hold at FF from a single-corner session, 472 west-input ends; sign-off run top_whole2 after the port-net fix"
lane_back_to_back,mpm_lane,final,-0.0026,-0.0026,0.0071,18,0,,"literal pairs back to back, layer shares by height, chains by clock-gate branch; old grid; runs/mpm_lane_back_to_back.rst"
top_ports,mpm,final,-0.0092,-0.0171,0.0055,,0,128051,"hold chains on the west inputs, M6 not held back, repair margins 10/20 ps; runs/mpm_top_ports.rst"
lane_full6,mpm_lane,final,-0.0273,,0.0053,,0,,"commit ae78ced: back-to-back floorplan with the new grid and bands edge to edge; sign-off run lane_whole4 (IR 0.48%, setup -20.9 ps)"
lane_full11,mpm_lane,final,-0.0188,-0.876,0.0053,225,0,19760,"commit 84d7563: new grid, bands edge to edge, threshold ECO after routing; sign-off run lane_whole5"
top_full11,mpm,final,-0.0065,-0.009,0.0041,1,0,127611,"commit 84d7563 on the views of lane_full11; sign-off run top_whole3"
lane_full12,mpm_lane,final,0.0097,0,0.0066,,0,,"commit 6d25fca: scan ports on the token functional budget; the repair at global route ended at +6.9 ps instead of -28.4, and the threshold ECO took -21.7 to +10.0; sign-off run lane_whole6"
top_full12a,mpm,final,-0.0523,-2.098,,,0,,"commit 6d25fca on the views of lane_full12: the tree reached the lane pins at 205-217 ps (147 before) and the registers at up to 624; sign-off slack run: match_ready into the output buffer -46.7 ps, ring_rst_n removal in shift at FF -0.8 ps"
top_full12,mpm,final,-0.0286,-1.443,0.0056,,0,,"commit 9d06183 on the views of lane_full12: LVT first stage on the west hold chains, HB4xp67 first in the reset chains; sign-off slack run: setup -24.1 ps (65 ends, all match_ready), west inputs +11.8 ps, removal met, hold +9.0 ps; sign-off run top_whole4"
top_clusters24,mpm,final,-0.0510,-2.182,,,,,"as top_full12 with tree leaf clusters of 24 sinks and 40 um, taken back: the registers' latency rose to 611 ps"
top_skew40,mpm,final,-0.0286,-1.443,,,,,"as top_full12 with -max_skew 40: the same tree and the same result"
top_hold_slvt,mpm,final,-0.0273,,,,,,"as top_full12 with RVT and LVT buffers barred in the repairs, so that hold buffers come as SLVT (less slower at SS for their delay at FF), taken back: within the run-to-run spread"
top_hold_nor,mpm,final,-0.0327,,,,,,"as top_hold_slvt with LVT allowed, taken back"
top_hold12,mpm,final,-0.0262,-0.845,,,,,"as top_full12 with a hold margin of 12 ps in the repairs, taken back: within the spread"
top_hold15,mpm,final,-0.0315,-1.247,,,,,"as top_full12 with a hold margin of 15 ps, taken back"
top_full13,mpm,final,-0.0146,-0.460,0.0055,,0,,"commit af8522a on the views of lane_full12: clock cells at most 60 um apart, which cut the output buffer branch's early skew at SS from 18 to 7 ps; sign-off timing run: setup -7.1 ps on 36 ends, all match_ready into the output buffer, hold +4.3 ps, slew 0.345 ns at the lanes' scan_out[21] pins (limit 0.32); runs/mpm_top_close.rst"
top_dist30,mpm,cts,,,,,,,"as top_full13 with clock cells at most 30 um apart, stopped after the tree: the registers' latency rose to 734 ps"
top_dist90,mpm,final,-0.0344,-0.532,,,,,"as top_full13 with clock cells at most 90 um apart, taken back"
lane_full13,mpm_lane,final,0.0097,0,0.0098,,0,,"commit e424c7c: each output's own buffer within 10 um of its pin (123 port buffers, 23 before); sign-off run lane_whole8"
top_full14,mpm,final,-0.0521,,-0.0006,,0,,"as lane_full13 with the same rule at the top too, taken back: 519 port buffers, the scan inputs' paths into the lanes -63.7 ps and two west chain pins over the slew limit in sign-off's timing run"
top_full15,mpm,final,-0.0237,,0.0003,,0,,"commit e424c7c on the views of lane_full13, match_ready with a port buffer: sign-off timing run: scan inputs into the lanes' scan pins -31.2 ps (25 ends), match_ready -0.5 ps, slew met"
top_full16,mpm,final,-0.0211,,0.0070,,0,,"commit 3fade28, the top's scan ports static in func (taken back: sign-off takes no budget of 0, run top_whole5): sign-off timing run: match_ready -16.2 ps (40 ends), lane_data[98] -3.2 ps"
top_full17,mpm,final,0.0045,0,0.0050,,0,,"as top_full16 with the port-path ECO to 5 ps: 2 swaps; sign-off timing run: lane_data[98] -3.2 ps, the only miss"
top_full18,mpm,final,0.0045,0,0.0035,,0,,"ECO to 12 ps: 3 swaps, the same miss in sign-off's timing run: the flow's extraction read lane_data[98] at +17 ps"
top_full19,mpm,final,0.0045,0,0.0035,,0,,"commit d9599ad, ECO to 12 ps and to 25 ps on the lane ports' paths: 5 swaps; sign-off timing run met; sign-off run top_whole5: failed sdc (a budget of 0 on the scan ports) and ir"
lane_full14,mpm_lane,final,0.0051,0,0.0095,,0,,"scan inputs 240 ps outside, the top's scan ports back to the token 100 ps; sign-off timing run met"
top_full20,mpm,final,-0.0115,,0.0021,,0,,"on the views of lane_full14, 7 ECO swaps; sign-off timing run: scan_in[100] into u_lane2/scan_in[4] -1.5 ps, 2 ends"
lane_full15,mpm_lane,final,0.0112,0,0.0077,,0,,"commit 120b4fd, scan inputs 280 ps outside; sign-off timing run met; sign-off run lane_whole9"
top_full21,mpm,final,0.0004,0,0.0028,,0,,"commit 120b4fd on the views of lane_full15, 5 ECO swaps; sign-off timing run: slack met, slew 0.325 ns at input_hold_207/A (limit 0.32), a west port wire 187.7 um long"
top_full22,mpm,final,-0.0015,-0.0015,0.0046,,0,,"commit 8f8463b, west inputs' first hold buffers at their ports' height (longest wire 174.5 um), 4 ECO swaps; sign-off timing run met, slack and electrical; sign-off run top_whole6"
lane_full16,mpm_lane,final,,,,,0,,"commit 1c2c2ae, supply pads every 5.4 um, views with the registers' mean clock arrival, scan ports 220 ps outside; sign-off run lane_whole10: FAIL electrical (slew 0.424 ns at u_pick.select_position[49]/D), sdc (a stale 0.28 ns in the settings), record; setup +8.2 ps, hold +7.8 ps, drop 0.53%"
top_full22a,mpm,final,-0.0047,-0.033,0.0039,,0,,"on the views of lane_full16, M7 from the pads, M8 and M9 2.0 um every 6 um; drop 0.62% / 0.64% (est.), with the pads' own current 1.73% / 1.68% (est.)"
lane_full17,mpm_lane,final,0.0096,0,,,0,,"commit d83fd95, slew repaired in the routed ECO; no slew miss in the flow"
top_full23,mpm,final,-0.0124,-0.496,,,0,,"on the views of lane_full17; sign-off timing run: setup -9.6 ps, u_lane0/match_valid[0] into a queue clock gate's enable, 75 ends"
lane_full18,mpm_lane,final,0.0096,0,,,0,,"pads and M7 every 2.7 um"
top_full24,mpm,final,-0.0160,-0.285,,,0,,"on the views of lane_full18; sign-off timing run: setup -10.9 ps, match_ready into the output buffer, 25 ends; with 25 ps of setup margin in the repairs -8.5 ps, 30 ends"
lane_full19,mpm_lane,final,0.0099,0,,,0,,"commit 4b192ef, the match ports 400 ps outside; sign-off run lane_whole11"
top_full25,mpm,final,0.0072,0,,,0,,"commit 4b192ef on the views of lane_full19, 25 ps setup margin; sign-off timing run: setup +19.1 ps, hold +2.4 ps; drop with the pads' own current 1.41% / 1.28% (est.); sign-off run top_whole7"
lane_full20,mpm_lane,final,0.0099,0,0.0096,,0,,"clean checkout of commit 1d956f0, byte for byte lane_full19; sign-off run lane_whole13 (SIGNOFF PASS)"
top_full26,mpm,final,0.0072,0,0.0035,,0,,"clean checkout of commit 1d956f0, the same figures as top_full25; sign-off run top_whole8 (SIGNOFF PASS); flat timing -3.0 ps at SS on scan_out[64], where the flow's worst path is"
top_full27,mpm,final,0.0092,0,0.0065,,0,,"a buffer beside each partition scan output (192); sign-off timing run: setup +20.8 ps, hold +6.1 ps, electrical pass; flat timing -0.6 ps at SS on scan_out[64], the two buffers of the placed repairs still after it"
top_full28,mpm,final,0.0130,0,0.0038,,0,,"as top_full27, and the 172 buffers between those buffers and the ports taken out before the repair; sign-off timing run: setup +16.6 ps, hold +4.8 ps; flat timing met at SS (+3.2 ps, the scan outputs +8.9 ps or more); electrical failed, scan_en slew 0.334 ns at 39 queue flops, which the flow read as 47 ps with scan_en held"
top_full29,mpm,final,0.0047,0,0.0060,,0,,"as top_full28, with the design repaired once with scan_en free after the partition buffers and before the timing repair; sign-off timing run: setup +14.5 ps, hold +4.4 ps, electrical pass; flat timing -14.3 ps at SS on scan_out[108], five scan outputs, where the repair left a BUFx2 at the port behind a 36.6 fF wire"
top_full30,mpm,final,0.0043,0,0.0100,,0,,"as top_full28, with the design repaired once more with scan_en free after the timing repair; sign-off timing run: setup +8.8 ps, hold +8.9 ps; electrical failed as in top_full28 (the tree's slew read within the margin at placement); flat timing -0.8 ps at SS, one scan output"
lane_full21,mpm_lane,final,0.0099,0,0.0096,,0,,"release 1.0, clean checkout of commit 0370acf, byte for byte lane_full20; sign-off run lane_whole14 (SIGNOFF PASS)"
top_full31,mpm,final,0.0092,0,0.0065,,0,,"release 1.0, clean checkout of commit 0370acf, the partition scan output buffers of top_full27; sign-off run top_whole9 (SIGNOFF PASS, setup +20.8 ps, hold +6.1 ps); flat timing -0.6 ps at SS on scan_out[64]"
top_full40,mpm,final,0.0130,0,0.0038,,0,,"top_full28 made again: release 1.0 with a copy of the clock tree hook outside the project that adds the partition scan output buffers before the timing repair and takes out the 172 buffers after them, no scan enable stage; sign-off timing run top_whole16: setup +16.6 ps, hold +4.8 ps, electrical failed on 39 scan enable pins, worst 0.334 ns"
top_full41,mpm,final,0.0130,0,0.0038,,0,,"as top_full40, with the scan enable stage after routing (commit baf5e19): 39 pins over the slew limit and 163 more over the margin, 6 buffers added and 6 cells sized, none over after, 9 s; sign-off timing run top_whole17: setup +14.4 ps, hold +4.4 ps, electrical pass; flat timing +3.2 ps at SS"
top_full42,mpm,final,0.0092,0,0.0065,,0,,"release 1.0 with the scan enable stage (commit baf5e19): none over the slew limit and 114 over the margin, 5 buffers added and 5 cells sized, 8 s; sign-off timing run top_whole18: setup +17.0 ps, hold +6.1 ps, electrical pass (release as built, top_whole15: +20.8 ps, +6.1 ps); the port budgets' reference register moved"
lane_full22,mpm_lane,final,0.0095,0,0.0097,,0,,"chains start and end at an ungated flop beside their ports (2.8 to 5.2 um); last flop to scan_out at SS 155.0 ps worst, 87.0 mean (lane_full21: 293.9, 172.9)"
top_full32,mpm,final,-0.0045,,0.0034,,0,,"on lane_full22's views, the spine's chains ending at ungated flops 30 to 115 um from their ports; last flop to scan_out 143.2 ps worst (top_full31: 318.1); flow's worst match_ready into the output buffer"
lane_full23,mpm_lane,final,0.0101,0,0.0085,,0,,"as lane_full22, scan budgets 290 ps in and 320 ps out; last flop to scan_out 137.9 ps worst; sign-off timing run: setup +12.6 ps, hold +8.3 ps, electrical pass"
top_full33,mpm,final,0.0115,0,0.0112,,0,,"on lane_full23's views; sign-off timing run: setup +13.1 ps, hold +8.6 ps, electrical pass; flat timing passes every session, func SS +11.5 ps"
top_full34,mpm,final,0.0115,0,0.0112,,0,,"as top_full33 with the scan enable stage (1 buffer added, 2 sized); sign-off timing run: setup +13.1 ps, hold +9.1 ps, electrical pass; flat timing passes every session, func SS +11.5 ps, scan ports +61.3 ps at SS"
lane_full35,mpm_lane,final,0.0075,0,0.0050,,0,,"clock buffers padded (BUFx24 15, BUFx12f 21, BUFx8 8 sites a side); filter root buffer 2.48 mV (est.), clkbuf_0__014217_ moved off its M5 pair: 3.39 mV on VSS (est.)"
lane_full36,mpm_lane,final,0.0063,0,0.0060,,0,,"as lane_full35, BUFx24 and BUFx12f centred on their M5 pair but not held; clkbuf_0__014217_ 3.65 mV on VSS (est.)"
lane_full37,mpm_lane,final,0.0081,0,0.0099,,0,,"as lane_full36, the centred buffers held while the rest is legalised (433 of 511); filter root buffer 3.37 to 2.48 mV, worst 3.00 / 3.03 mV at the carry SRAMs (est.); sign-off run lane_whole25 (ir only)"
lane_full35,mpm_lane,final,0.0075,0,0.0050,,0,,"clock buffers padded (BUFx24 15, BUFx12f 21, BUFx8 8 sites a side); filter root buffer 2.46 mV (est.), clkbuf_0__014217_ moved off its M5 pair: 3.35 mV on VSS (est.)"
lane_full36,mpm_lane,final,0.0063,0,0.0060,,0,,"as lane_full35, BUFx24 and BUFx12f centred on their M5 pair but not held; clkbuf_0__014217_ 3.55 mV on VSS (est.)"
lane_full37,mpm_lane,final,0.0081,0,0.0099,,0,,"as lane_full36, the centred buffers held while the rest is legalised (433 of 511); filter root buffer 3.37 to 2.46 mV, worst 3.00 / 3.03 mV at the carry SRAMs (est.); sign-off run lane_whole25 (ir only): 3.00 / 3.03 mV, the root buffer 2.46 mV"
top_full50,mpm,final,-0.0021,-0.0075,0.0036,,0,,"on the views of lane_full37; M5 pairs at the rule SRAMs' row ends, clock buffers padded and centred; match_ready into u_out_buffer -2.1 ps"
top_full51,mpm,final,0.0132,0,0.0040,,0,,"as top_full50 without centring; spot (240.3, 96.7) 5.77 / 5.02 to 1.99 / 1.66 mV, worst 3.34 / 5.18 mV (est., top_whole9's power by name), the VSS worst at scan port buffers in the top row"
top_full52,mpm,final,0.0132,0,0.0040,,0,,"as top_full51, the spine's M5 straps extended to the die's edges; top row still unfed, 6.84 mV on VSS (est.); not kept"
top_full53,mpm,final,-0.0194,-0.340,0.0031,,0,,"as top_full51, the spine's top row removed; match_ready -19.4 ps; not kept"
top_full54,mpm,final,0.0132,0,0.0040,,0,,"top_full51 built again, the same DEF; spot (240.3, 96.7) 1.93 / 1.62 mV, worst 3.41 / 4.17 mV (est., the spine's power of top_whole20); sign-off run top_whole20 (ir only, the partitions counted at 0 W)"
top_full55,mpm,pdn,,,,,,,"grid only: the release's floorplan step with the old M8 and M9 meshes, in place of the grid of top_full31's routed DEF; 6.66 / 7.09 mV, with the pads' own current 18.00 / 19.68 mV (est.)"
lane_full24,mpm_lane,final,-0.0123,-0.1283,0.0040,,0,,"lane_full23 with the clock buffer padding and centring of lane_full37 (every BUFx24, BUFx12f and BUFx8 padded, BUFx24 and BUFx12f centred on M5 pairs); global route ended at -37.2 ps after repair, u_rank.prefix_counts[0] into u_rank.base_block_total[6] through moved clock branches; not kept"
lane_full25,mpm_lane,final,0.0082,0,0.0040,,0,,"lane_full23 with only the tree's BUFx24 padded by 15 sites and 107 of 129 centred on their nearest M5 pair; worst hold u_filter.count_candidates[416] into [436]; release 1.1: rebuilt byte for byte by make signoff from a clean checkout of 219e252; sign-off runs lane_whole26 (--record) and lane_whole27 (--release on 9b81051), SIGNOFF PASS, setup +13.5 ps, hold +3.5 ps, IR 0.44% / 0.49%"
top_full35,mpm,final,0.0116,0,0.0072,,0,,"on lane_full25's views, with the scan enable stage and the clock buffer padding (BUFx24, BUFx12f, BUFx8) and the M5 pairs at the rule SRAMs' row ends; sign-off timing run: setup +18.9 ps, hold +5.4 ps, electrical pass (lane_full25's: +13.5 ps, +3.5 ps, pass); an earlier start on lane_full24 was stopped in the tree stage; release 1.1: rebuilt byte for byte by make signoff from a clean checkout of 219e252; sign-off runs top_whole21 (--record) and top_whole22 (--release on 9b81051), SIGNOFF PASS, setup +18.9 ps, hold +5.4 ps, IR 0.49% / 0.46%; flat timing passes all six sessions (setup +11.0 ps at SS, hold +3.5 ps at FF, scan ports +53.9 ps); make ir-pads 1.41% / 1.28% (est.)"
top_eco1,mpm,eco,0.0105,0,0.0079,,0,,"release 1.2: the status register ECO (flow/mpm/eco_status.tcl) on top_full35 rebuilt byte for byte from the tree; 99 cells and 13 scan flops added by query, 16 by the repair, none of the release moved or resized; ECO stage 25 s; sign-off run top_whole23 (make signoff on 2f893d3), SIGNOFF PASS with frozen: setup +18.9 ps, hold +6.6 ps, IR 0.50% / 0.47%; runs/mpm_eco_status.rst"
lane_s13a,mpm_lane,final,0.0104,0,0.0085,,0,,"release 1.3 start: status register in the RTL, 28 spare islands over the logic cells of global placement; sign-off partial run lane_a: setup +12.9 ps, hold +5.5 ps, structure, equiv, rtl, routing, grid, electrical pass; runs/mpm_release_1_3.rst"
top_s13a,mpm,final,0.0139,0,0.0033,,0,,"on lane_s13a's views, revision pairs kept from the tie repair, 31 islands, port ECO hold margin 3 ps; sign-off partial run top_a: setup +22.4 ps, hold -0.2 ps (match_ready to u_out_buffer.head_data[16]); spare check: 46 cells added by repair 30.1 to 36.4 um from any island"
lane_s13b,mpm_lane,final,0.0052,0,0.0088,,0,,"islands over every row bin within 30 um of the logic, 25 islands; global route repair stopped 10.4 ps short on the rank stage; sign-off partial run lane_b: setup +8.1 ps against the goal of +11.5, hold +9.0 ps; not kept"
top_s13b,mpm,final,0.0194,0,0.0075,,0,,"on lane_s13b's views, 34 islands, port ECO hold margin 8 ps; sign-off partial run top_b: setup +18.2 ps, hold +10.5 ps; both levels' spare checks pass"
lane_s13c,mpm_lane,final,0.0052,0,0.0088,,0,,"lane_s13b with a higher price of area in the repairs: the same result; not kept"
lane_s13x,mpm_lane,final,0.0101,0,0.0052,,0,,"release 1.3's lane: repairs keep 10 ps of setup (SETUP_SLACK_MARGIN); global route ended 0.6 ps over the margin; sign-off partial run lane_x: setup +17.4 ps, hold +5.1 ps; rebuilt in another folder to the same DEF and GDS digest; 25 islands, 525 spare cells; release 1.3: rebuilt to the recorded DEF and GDS digests by make signoff and by .ci/run on clean checkouts of 71f2764; whole sign-off run lane_whole30 (--record), SIGNOFF PASS, setup +17.4 ps, hold +5.1 ps, skew 42.6 ps, IR 0.454% / 0.432%; release run lane_whole31 (--release on 67e19d5): SIGNOFF PASS, 28 passed, record compared"
top_s13e,mpm,final,0.0073,0,0.0055,,0,,"on lane_s13x's views, port ECO hold margin 8 ps, 20 rounds; sign-off partial run top_e: setup +9.7 ps against the goal of +16.9, hold +6.6 ps; worst match_ready into u_out_buffer.head_data[2]"
top_s13f,mpm,final,0.0073,0,0.0055,,0,,"top_s13e with up to 100 ECO rounds and match_ready paths kept to 25 ps: 34 swaps, then none keeps hold; sign-off partial run top_f: +9.7 ps, +6.6 ps"
top_s13g,mpm,final,0.0073,0,0.0055,,0,,"release 1.3's top: top_s13f with the port ECO's hold margin at 7 ps, the same flow result; 34 islands, 744 spare cells, 8 revision pairs; its setup goal stays open (signoff/pending); rebuilt to the recorded digests by make signoff and by .ci/run on clean checkouts of 71f2764; whole sign-off run top_whole25 (--record), SIGNOFF OPEN on the setup goal alone: setup +9.7 ps, hold +6.6 ps, skew 20.2 ps, IR 0.577% / 0.589%; flat timing passes all six sessions (setup +8.0 ps at SS, hold +4.5 ps at FF, scan ports +40.5 ps); make ir-pads 1.41% / 1.28% (est.); release run top_whole26 (--release on 67e19d5): SIGNOFF FAIL on the open setup goal alone (an open item fails under the release bars), 28 passed, record compared"
top_s13y,mpm,final,-0.0211,,0.0148,,1,,"top_s13g with the top's 275 clock gates made LVT after the floorplan, so that gated branches scale with the LVT tree between corners; route ended at -21.1 ps with one router violation; not kept"
