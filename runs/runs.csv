run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit_note
top_place_edge_strips,flc_top,place,-753.09,-13307.19,35.98,,,,,rows in the band and edge strips; counters placed in the north strip
top_place_soft_blockages,flc_top,place,-146.26,-679.09,24.44,,,,,soft blockages over the strips; scan_en to the slices is the worst path
top_place_scan_enable_tree,flc_top,place,-121.46,-938.75,24.41,,,,,scan_en tree of its own to the slices; port buffers pulled into the band (slew up to 651 ps)
top_place_port_buffers,flc_top,place,-121.57,-933.91,24.50,,,6563.84,49399,port buffers set at their pins; -8.95 ps WNS on trial global routes
slice_place_six_chains,flc_slice,place,10.6,0.0,17.5,,,8490,,six chains of 690 flops; worst paths scan_en to the stash SE pins
slice_place_seven_chains,flc_slice,place,39.6,0.0,15.0,,,8495,17026,seven chains of 586 to 592 flops; scan_en held at 0 in func
top_place_scan_en_in_shift,flc_top,place,0.00,0.00,,,,,45609,scan_en held at 0 in func and timed in shift; -113.35 ps WNS on trial global routes (reorder buffer head to res_class)
top_place_rob_onehot_window,flc_top,place,0.00,0.00,24.73,,,,,one-hot reorder buffer head and a four-entry retire window; -83.84 ps WNS on trial global routes (head select into the window)
top_place_rob_bank_window,flc_top,place,0.00,0.00,24.56,,,,47552,retire window by bank; insert register and ingress credit check from registers; 0.00 ps WNS on trial global routes (worst +11.40 ps into u_slice_7 req_key)
slice_cts_macros_on_leaf,flc_slice,cts,12.8,0.0,11.2,,,,,SRAM clock pins on the nearest leaf net; macros clocked 240 ps after the registers; 2680 hold buffers and 64 slew misses
slice_cts_macro_buffers,flc_slice,cts,40.9,0.0,15.0,,,8661,,own clock buffer per SRAM two levels above the nearest leaf; 1359 hold buffers
slice_route_macro_gap,flc_slice,route,67.5,0.0,15.1,0,2,,,two M4 spacing markers between the stacked SRAMs 0.024 um apart; slack at global route
slice_signoff_func_only,flc_slice,final,92.0,0.0,-28.1,0,0,8733,19137,SRAMs 0.072 um apart; sign-off fails shift hold and the port buffer on scan_en
slice_signoff_both_modes,flc_slice,final,77.0,0.0,12.2,0,0,8741,19235,both modes in the repairs and a port buffer on scan_en; SIGNOFF OPEN with mutants alone pending
slice_signoff_pass,flc_slice,final,77.0,0.0,12.2,0,0,8741,19235,same layout with the strengthened bench; SIGNOFF PASS with 27 checks passed
top_grt_platform_reserve,flc_top,grt,12.7,0.00,8.2,1404,,,,platform reserve of 25% on M2 to M7; overflow in the band at the M5 straps
top_grt_layer_reserve,flc_top,grt,1.2,0.00,15.0,2,,,,reserve 25/10/0% on M2-M3/M4-M5/M6-M7 before global routing only; 6 tracks at the first route and 2 after repair
top_route_margins_10_15,flc_top,route,-5.3,-7.5,-4.6,2,0,8443,61642,first routed top; hold misses on SI pins of the slice port registers
top_route_margins_20_25,flc_top,route,18.7,0.00,11.7,2,0,,,repair margins 20 ps and 25 ps; sign-off finds 100 scan enable pins over the slew limit
top_route_scan_enable_kept,flc_top,route,13.0,0.00,3.8,9,0,8498,61030,scan enable tree repaired with the case lifted and kept; sign-off slack passes; IR 5.3% at the slices; ring_rst_n without a port buffer
top_route_port_buffers_kept,flc_top,route,14.5,0.00,13.4,6,0,8516,61098,input port buffers kept from the repairs (ring_rst_n); 11364 hold buffers; SLVT 5.4%
top_supply_mesh,flc_top,final,35.7,0.0,16.3,1/0,0,,,M6/M7 mesh over the slices; five-row stacks; M4-M5 hold nothing at global route
eco_slice_epoch,flc_slice,final,80.8,0.0,10.4,,0,3073.5,19293,epoch change on the routed slice; 62 cells added and 4 removed; epoch registers renamed without a bit index
eco_top_epoch,flc_top,final,33.7,0.0,16.2,,0,,60708,epoch change on the routed top with the ring node's epoch mirror; 212 cells added and 17 removed; repairs limited to the flow's cell list
release_1_0_slice,flc_slice,final,77.0,0.0,12.2,,0,3066.3,,release 1.0 at 3a8245a from a fresh clone; SIGNOFF PASS with the release bars; 28 checks
release_1_0_slice_eco,flc_slice,final,75.9,0.0,10.2,,0,3073.7,,release 1.0 at 3a8245a; ECO slice with the flow's cell list (61 added); SIGNOFF PASS with the release bars; 29 checks
release_1_0_top,flc_top,final,48.4,0.0,17.2,,0,8409.7,,release 1.0 at 3a8245a; SIGNOFF PASS with the release bars; 29 checks; IR 1.79%
release_1_0_top_eco,flc_top,final,46.6,0.0,17.2,,0,8437.6,,release 1.0 at 3a8245a; ECO top with the epoch mirror (212 added); SIGNOFF PASS with the release bars; 30 checks
hold_gate_chains,flc_slice,grt,58.2,0.0,9.0,1,,,,chains keep each clock gate's flops together; hold margin 5 ps; 1233 hold buffers at global route; 1 gcell edge into the pin-access reserve
hold_sram_clock_stage,flc_slice,final,70.2,0.0,8.1,0,0,,,SRAMs clocked one tree stage earlier; 1055 hold buffers; no repair needed after routing
hold_top_release_views,flc_top,grt,29.1,0.0,8.1,0,,,,top on release 1.0's slice views; 3744 hold buffers at global route
hold_top_new_views,flc_top,final,21.2,0.0,8.9,0,0,,,top on the new slice views; 7365 hold buffers; the estimate timed the port registers behind the slices up to 42 ps short
hold_no_grt_repair,flc_slice,final,74.2,0.0,9.7,0,0,,,no hold repair after global routing; repair on extraction added 255; 831 hold buffers
hold_no_grt_repair,flc_top,final,28.1,0.0,8.4,0,0,,,no hold repair after global routing; repair on extraction added 1372 for 7 missed ends; 3433 hold buffers; the ECO top missed setup by 177 ps
hold_rules_estimates,flc_slice,final,84.6,0.0,10.0,0,0,,,estimates from the extraction rules; 492 hold buffers
hold_rules_estimates,flc_top,final,27.8,0.0,8.8,0,0,,,estimates from the extraction rules; 2159 hold buffers for 49 ends after global routing; 3200 in all
hold_missed_only,flc_slice,final,86.3,0.0,5.8,0,0,,17480,hold repairs pad only the ends that miss; 394 hold buffers
hold_missed_only,flc_top,final,63.5,0.0,4.1,0,0,,49407,hold repairs pad only the ends that miss; 501 hold buffers; 6 added on extraction
hold_shift_scan_enable,flc_top,final,38.1,0.0,10.1,0,0,,,scan enable repaired in shift mode; a buffer behind every input; 10 ps of hold after routing (218 added); 1045 hold buffers
release_1_1_slice,flc_slice,final,86.8,0.0,4.5,,0,2898.3,17480,release 1.1 at ef56e8a from a fresh clone; SIGNOFF PASS with the release bars; 28 checks; 394 hold buffers
release_1_1_slice_eco,flc_slice,final,24.4,0.0,8.4,,0,2906.9,17554,release 1.1 at ef56e8a; ECO slice (78 added, 4 removed); SIGNOFF PASS with the release bars; 29 checks
release_1_1_top,flc_top,final,32.2,0.0,4.3,,0,7484.0,50210,release 1.1 at ef56e8a; SIGNOFF PASS with the release bars; 29 checks; IR 1.77%; 1045 hold buffers
release_1_1_top_eco,flc_top,final,32.0,0.0,4.1,,0,7510.8,50392,release 1.1 at ef56e8a; ECO top (198 added, 16 removed); SIGNOFF PASS with the release bars; 30 checks
spares_slice_base3,flc_slice,final,106.9,0.0,2.4,,0,2939.4,17824,spare plan 2 way-select / 6 pin flops; sign-off PASS 28 checks; port skew passes; 208 spares 48 ties
spares_slice_base4,flc_slice,final,,,,,,,,spare plan 4 / 4 flops; clocks check failed: port skew 57.7 ps over the mean (limit 47.15)
eco_slice_metal_1,flc_slice,eco,-135.1,,,,,,,metal-only change; epoch registers by the pins; no repeaters (GR)
eco_slice_metal_2,flc_slice,eco,-88.0,,,,,,,metal-only change; registers by the pins; BUFx4 repeaters by the pins and in the spine (GR)
eco_slice_metal_3,flc_slice,eco,21.1,,,,,,,metal-only change; registers at the way select of a plan with six flops there; base failed port skew 52.1 ps
eco_slice_metal_6,flc_slice,final,5.5,0.0,3.3,,0,2939.4,17824,metal-only change on base 3; sign-off PASS 29 checks; 56 spares; timing view min period 953.0 ps over the clock
eco_slice_metal_7,flc_slice,eco,20.7,,13.2,,,,,one BUFx6f from each epoch register; view min period 931.3 ps (GR)
eco_top_metal_1,flc_top,eco,-360.3,,,,,,,metal-only change; 1.1's gates on the nearest spares (GR)
eco_top_metal_2,flc_top,eco,-174.6,,,,,,,buffer trees of slice-site spares (GR)
eco_top_metal_3,flc_top,eco,-316.4,,,,,,,late next states one gate from their registers; tree chained (GR)
eco_top_metal_4,flc_top,eco,-39.0,,,,,,,base margin 100 ps on the change's twelve ends (GR)
eco_top_metal_6,flc_top,eco,5.9,,15.8,,,,,margin 160 ps; no-pass root BUFx5; epoch trunk and inverters (GR)
top_base_margin160,flc_top,final,-0.8,,2.0,,0,7642.2,,sign-off subset: scan_in[1] into slice 0 short after the hold repair's rerouting
top_base_swap,flc_top,final,16.7,0.0,2.0,,0,7642.2,,SLVT swap after the hold rounds; sign-off subset passes (without drc and the logic checks)
eco_top_metal_7,flc_top,final,15.9,0.0,1.9,,0,,,sign-off subset: slew 17 pins over on input-stage nets; min period of the slice view 953.0 ps
eco_top_metal_8,flc_top,eco,13.5,,15.3,,,,,change's long nets chained behind a strong spare of the input stage (GR)
rel12_dev_slice,flc_slice,signoff,107.0,0.0,2.4,,0,2939.4,17824,development build of the release 1.2 scripts at 4 threads; whole sign-off run PASS and recorded
rel12_dev_slice_eco,flc_slice_eco,signoff,27.2,0.0,3.0,,0,2939.4,17824,development build; whole sign-off run PASS and recorded; 54 of 208 spares used
rel12_dev_top_eco,flc_top_eco,signoff,17.2,0.0,2.0,,,7642.2,51944,development build; crossings failed: entries named RTL registers that spare flops hold; entries now name the spares
rel12_slice,flc_slice,signoff,107.0,0.0,2.4,,0,2939.4,17824,release 1.2 run (clone of c5947eb); SIGNOFF PASS with the release bars
rel12_slice_eco,flc_slice_eco,signoff,27.2,0.0,3.0,,0,2939.4,17824,release 1.2 run; SIGNOFF PASS with the release bars; 54 of 208 spares used
rel12_top,flc_top,signoff,16.7,0.0,2.0,,0,7642.2,51944,release 1.2 run; SIGNOFF PASS with the release bars
rel12_top_eco,flc_top_eco,signoff,17.2,0.0,2.0,,0,7642.2,51944,release 1.2 run: record failed on a stale synth_cells row; renewed in 24edc4f; second run SIGNOFF PASS with the release bars
trial13_slice_branch,flc_slice,signoff,94.2,0.0,3.7,,,,17847,port branch on the shipped spare plan; --only clocks and slack; port skew 13.9 ps at SS (46.8 before); 394 hold buffers
trial13_slice_eco_branch,flc_slice_eco,signoff,64.0,0.0,3.8,,,,,metal-only change on it with epoch bit 1 by the pins; --only clocks and slack; port skew 14.1 ps
trial13_slice_plan44,flc_slice,signoff,60.0,0.0,4.2,,,,17872,four spare flops at each site with the port branch; --only clocks and slack; port skew 14.8 ps (57.7 without the branch); 411 hold buffers
trial13_slice_eco_plan44,flc_slice_eco,signoff,58.7,0.0,4.4,,,,,epoch bit 1 at the way select; --only clocks and slack; worst path the base's SRAM read into the compare
trial13_top_port_nets,flc_top,signoff,34.0,0.0,2.5,,,,51092,port nets kept from the repairs on release 1.2's placement and slice views; --only slack; 1677 hold buffers; SLVT 4.2%
trial13_top_eco_port_nets,flc_top_eco,signoff,30.6,0.0,2.5,,,,,metal-only change on it with release 1.2's changed slice views; --only slack; epoch repeaters to the slices' ctl_spare[0]
trial13_top_no_margin,flc_top,signoff,16.4,0.0,2.5,,,,52200,as top_port_nets without the change margin; --only slack; 1963 hold buffers; the changed top missed by 147.3 ps on the flow's extraction
dev13_top_port_nets,flc_top,signoff,53.0,0.0,5.2,,,,50520,development build with the slice's port branch and new views; --only slack and clocks; 897 hold buffers; SLVT 6.65%
dev13_top_eco_port_nets,flc_top_eco,signoff,52.1,0.0,5.2,,,,,metal-only change on dev13_top_port_nets; --only slack
dev13_slice,flc_slice,signoff,94.2,0.0,3.7,,0,2928.6,17847,release 1.3 development build (833de9a's scripts); whole --record run; SIGNOFF PASS; port skew 13.9 ps
dev13_slice_eco,flc_slice_eco,signoff,64.0,0.0,3.8,,0,2928.6,17847,release 1.3 development build; whole --record run; SIGNOFF PASS; 52 of 208 spares used
dev13_top,flc_top,signoff,52.8,0.0,5.2,,0,7535.7,50520,release 1.3 development build; whole --record run; SIGNOFF PASS; 897 hold buffers; SLVT 3.3%
dev13_top_eco,flc_top_eco,signoff,52.8,0.0,4.9,,0,7535.7,50520,release 1.3 development build; whole --record run; SIGNOFF FAIL on crossings alone (old spare names); --only crossings passes at 833de9a
top_dispatch3_base,flc_top,final,41.0,0.0,10.1,,,,,three-entry dispatch queues and fifteen clk chains; flow's final report (SS setup, FF hold)
eco_top_epoch_old_sites,flc_top_eco,final,6.7,0.0,10.1,,,,,epoch inverters at the slice sites by the flush registers; slew 319.6 ps at slice 2's ctl_spare[0] against 312.3
top_pin_sites_bufx5_base,flc_top,final,27.2,0.0,10.1,,,,,base with pin sites of INVx2 and BUFx5; flow's final report
eco_top_epoch_pin_trunk,flc_top_eco,final,-46.3,-139.5,10.1,,,,,pin sites (INVx2 and BUFx5); one trunk to every inverter; slew up to 593 ps
eco_top_epoch_pin_chain5,flc_top_eco,final,-92.5,-387.7,10.1,,,,,pin sites; chain of BUFx5 through every site; six stages to slice 4
top_pin_sites_base,flc_top,final,31.4,0.0,10.2,,,,,base with pin sites of INVx2 and BUFx10; flow's final report
eco_top_epoch_pin_chain10,flc_top_eco,final,18.5,0.0,10.1,,,,,chain of BUFx10 through the north slices' pin sites; ctl_spare +52.6 ps; worst at slice 4's flush register
top_read_mux_base,flc_top,final,32.8,0.0,10.1,,,,,dispatch queue read defined at every pointer value; nine max slew misses up to 133 ps in the flow's final report
eco_top_read_mux,flc_top_eco,final,33.3,0.0,9.2,,,,,metal-only change on top_read_mux_base; the base's slew misses
top_slew_round_base,flc_top,final,28.5,0.0,10.1,,,,,slew repair on the extracted parasitics before the hold rounds; 68 slew and 329 hold buffers; no slew miss
eco_top_slew_round,flc_top_eco,final,25.3,0.0,10.1,,,,,metal-only change on top_slew_round_base; worst into the slices' req_key pins; ctl_spare +35.7 ps
e769315_top_first,flc_top,signoff,39.6,0.0,2.1,,0,8036.9,53686,build of e769315; whole --record run beside the slices' runs of edb5a5d's build; FAIL on levels alone (slice GDS dates differ)
e769315_top_eco_first,flc_top_eco,signoff,35.4,0.0,2.1,,0,8036.9,53686,build of e769315; whole --record run; FAIL on levels alone, as the base
e769315_slice,flc_slice,signoff,94.2,0.0,3.7,,0,2928.6,17847,build of e769315; whole --record run; SIGNOFF PASS; port skew 13.9 ps; slice layout equal to the release 1.3 development build's
e769315_slice_eco,flc_slice_eco,signoff,64.0,0.0,3.8,,0,2928.6,17847,build of e769315; whole --record run; SIGNOFF PASS; 52 of 208 spares used
e769315_top,flc_top,signoff,39.6,0.0,2.1,,0,8036.9,53686,build of e769315; whole --record run after the slices' own runs; SIGNOFF PASS (29 checks); IR 1.63/1.78%; 896 hold buffers
e769315_top_eco,flc_top_eco,signoff,35.4,0.0,2.1,,0,8036.9,53686,build of e769315; whole --record run; SIGNOFF PASS (30 checks); 202 of 408 spares used
