run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
00_queue_depth,2026-12-23,40f3fe1,synthesis,,,,,,8454.9,PQ_DEPTH 64: 57248 cells (10327 in kvc_pfq) and 16257 flops
00_queue_depth,2026-12-23,40f3fe1,synthesis,,,,,,8020.0,PQ_DEPTH 48: 54995 cells (7989 in kvc_pfq) and 15313 flops; 65989 placed at the last layout
01_macro_pin_tracks,2026-12-22,ec19ecd,global route,0.0537,0.0,0.0150,4,,,detailed route stopped: 832 pins of flipped memories off the M4 tracks
02_macro_gaps,2026-12-22,ec19ecd,detailed route,0.1005,0.0,0.0150,1,5,,M4 spacing at back-to-back banks and stacked macros and at the FIFO on the keep-out
03_scan_stitch_groups,2026-12-22,ec19ecd,scan stitch,,,,,,,longest stitch 87.9 um over the 80 um limit; 49.6 um once TAP flops join by group
04_shift_hold,2026-12-22,ec19ecd,finish,0.1019,0.0,-0.0926,,0,10820.8,before: repairs on the flow constraints alone; shift hold missed between clock domains
04_shift_hold,2026-12-22,ec19ecd,finish,0.0745,0.0,0.0096,,0,,after: shift timed in the repair stages
05_memory_clock_buffers,2026-12-22,2d480ac,finish,0.0770,0.0,0.0116,,0,10776.0,own clock buffer for each memory; typical clock-pin slew 69.9 to 33.6 ps
06_timing_scenes,2026-12-23,2d480ac,finish,0.1154,0.0,0.0113,,0,10826.6,two modes at two corners in repairs; tree stage peak 14.2 to 5.1 GB
07_fifo_pin_access,2026-12-23,e4e39fc,detailed route,,,,2,2,,before: newer netlist; FIFO lowest pin shorted to its VSS bar under an M5 strap end
07_fifo_pin_access,2026-12-23,e8fabb6,finish,0.0755,0.0,0.0138,2,0,10235.5,after: FIFO pin edge between M5 straps; reference layout of the current netlist
08_eco_round,2026-12-23,e4e39fc,eco,0.1169,0.0,0.0235,,0,,one forced ECO round on a scratch copy; 24382 nets routed again
09_signoff_subset,2026-12-23,e8fabb6,signoff slack clocks electrical routing,0.0860,0.0,0.0133,,0,10235.5,the reference layout of run 07: four sign-off checks pass; others not run
10_first_signoff_pass,2026-12-23,e8fabb6,signoff,0.0860,0.0,0.0133,,0,10235.5,whole run: crossings and ir fail; record missing
10_first_signoff_pass,2026-12-23,2c2e9f6,signoff,0.0864,0.0,0.0100,,0,10294.9,whole run SIGNOFF PASS; IR drop 2.31%
10_clean_make_signoff,2026-12-23,561a85c,signoff,0.0864,0.0,0.0100,,0,10294.9,make signoff from a clean checkout: SIGNOFF PASS with record; own scripts pass; 28 min
11_reorder_rate,2026-12-23,40f3fe1,bench,,,,,,,reorder run on the frozen RTL: 0.9932 descriptors a cycle and 34 refused completions
11_reorder_rate,2026-12-23,6fe8d63,bench,,,,,,,eight lines with holding registers and a counted count-down buffer: 1.0000 and no refused completion at seeds 1 to 12
13_ir_feed_points,2026-12-23,081c626,signoff power ir,,,,,,,reorder run 58.64 mW: VSS drop 2.54% over the 2.4% limit with one feed point a strap
13_ir_feed_points,2026-12-23,79821a4,signoff power ir,,,,,,,feed points along each strap under the pad: drop 1.46%; workload run 58.52 mW and 1.46%
14_stitch_sync_stage,2026-12-23,1b63d75,scan stitch,,,,,,,stitch stopped: two APB synchronizer first stages alone in chain 8
14_stitch_sync_stage,2026-12-23,0d2dc21,finish,0.0548,0.0,0.0119,,0,10681.2,stages trade places with chain 9 flops; 68871 placed cells; flow slack at SS and FF
15_closure_signoff,2026-12-23,0d2dc21,signoff,0.0664,0.0,0.0118,,0,10681.2,whole run with record: SIGNOFF PASS; power 58.14 mW on the reorder run; IR drop 1.50%; own scripts pass
12_views,2026-12-23,0d2dc21,views,,,,,,,every view built and read back: model and netlist within 0.72 ps at every port but four reset and scan setups
16_gate_results,2026-12-23,0d2dc21,gate-level simulation,,,,,,,"scan shift through 16 chains, TAP and BIST with a stuck bit in each macro type pass on the routed netlist"
15_closure_signoff,2026-12-23,a9bdd98,signoff,0.0664,0.0,0.0118,,0,10681.2,make signoff from a clean checkout: SIGNOFF PASS with record; own scripts pass; 38 min
17_release_1_0,2026-12-23,a9bdd98,signoff --release,0.0664,0.0,0.0118,,0,10681.2,release bars on the clean build: SIGNOFF PASS with 29 checks; tagged v1.0
18_control_wait_1_0,2026-12-23,b10e909,bench,,,,,,,release 1.0 RTL under the 141-edge rule: unit table access answered after 567 edges; ordering run APB table access 54 pclk cycles over the 19 bound
18_control_wait_1_0,2026-12-23,b10e909,bench,,,,,,,release 1.1 RTL from eco/rtl.patch: unit worst 22 26 13 edges; ordering run worst APB table access 5 pclk cycles; make eco-bench passes
19_eco_1_1,2026-12-23,7ad1c48,eco layout,0.0056,0.0,0.0027,,0,10730.0,release 1.1 as an all-layer ECO on the rebuilt 1.0 layout: 990 cells added (11 flops) 593 removed 129 start cells resized 86 moved; 3062 nets rerouted; layout's own sessions; sign-off +26.3 ps setup +2.2 ps hold
20_gate_results_1_1,2026-12-23,7ad1c48,gate simulation,,,,,,,ECO netlist: 16 chains shift; no one-bit output unknown after reset; IDCODE h2D4C7001; BIST clean and three stuck macros named
21_views_1_1,2026-12-23,7ad1c48,views,,,,,,,views of the ECO layout read back: model and netlist within 5 ps at every port but the setup of four bounded ports; worst ports within 0.3 ps of run 12
22_release_1_1,2026-12-24,fd0263d,signoff --release,0.0263,0.0,0.0022,,0,10730.0,clean make signoff of fd0263d: SIGNOFF PASS for dholak_kvc (29) and dholak_kvc_eco (30) with scripts passing; release bars on the same build: SIGNOFF PASS with 30 checks; v1.1 tags 3cfc2d8
23_grade_1200_placed,2026-12-24,5246383,place,-0.0162,-0.0292,0.0066,,,10143.2,release 1.1 RTL synthesized and placed at 0.833 ns: five endpoints fail (scoreboard free flag -16.2 ps; a bank answer into the crossbar -4.1 ps; a walker sum -3.3 ps); within 2% of the period so the RTL is frozen unchanged
24_layout_2_0,2026-12-24,d6059b1,signoff,0.0125,0.0,0.0126,,0,10867.1,first 2.0 layout with the pin placer's positions: SIGNOFF PASS for dholak_kvc_1200 (28 checks); west east and TAP pin groups up to 55 um from their 1.1 positions so the pins were fixed
24_layout_2_0,2026-12-24,6c8b10d,layout,-0.0029,-0.0091,0.0092,,0,,trial with SLVT allowed in every repair step: func slow -2.9 ps in the layout's own session and 7.9% SLVT against +9.2 ps without; not taken
24_layout_2_0,2026-12-24,6c8b10d,signoff,0.0076,0.0,0.0118,,0,10888.4,2.0 layout with every pin at its 1.1 position: no ECO round; SIGNOFF PASS with record for dholak_kvc_1200 (+7.6 ps; 69.30 mW; IR drop 1.74%) and dholak_kvc (+174.6 ps; 58.21 mW; 1.46%); 72099 placed cells; 3.7% SLVT; longest stitch 47.3 um
25_views_gate_2_0,2026-12-24,6c8b10d,views,,,,,,,views of the 2.0 layout read back (model within 5 ps of the netlist at every port but four bounded ones and adm_req_seq[0] at 5.2 ps); 16 chains shift; IDCODE h2D4C7001; BIST clean and three stuck macros named at 0.833 ns
26_release_2_0,2026-12-24,9742145,signoff --release,0.0076,0.0,0.0118,,0,10888.4,clean make signoff of 9742145 in 73 min: SIGNOFF PASS for dholak_kvc_1200 and dholak_kvc (28 each; lock not applicable outside the working folder) with scripts passing at both grades; release bars on the same build: SIGNOFF PASS with 29 checks each; tagged v2.0
27_port_hold_margin,2026-12-24,ab83aad,layout,0.0046,0.0,0.0126,,0,,l1: 2.1 RTL without spares; worst setup cpl_data[2] with two hold buffers; flow's own timing
27_port_hold_margin,2026-12-24,ab83aad,layout,0.0057,0.0,0.0121,,0,,l2: port hold allowance 10 ps in the functional scene only; the shift scene still adds the buffers
27_port_hold_margin,2026-12-24,ab83aad,layout,0.0055,0.0,0.0123,,0,,l3: allowance 15 ps in the functional scene only
27_port_hold_margin,2026-12-24,8573173,layout,0.0178,0.0,0.0054,,0,,l4: allowance 15 ps in the functional and shift scenes; 4570 hold buffers against 4722 in 2.0
28_layout_2_1,2026-12-24,6dd2c90,signoff,0.0220,0.0,0.0082,,0,11145.4,2.1 layout with 39 spare groups: one ECO round for hold under 5 ps; SIGNOFF PASS with record for dholak_kvc_1200 (+22.0 ps cpl_data[8]; 69.64 mW; IR 1.86%) and dholak_kvc (+173.4 ps; 58.48 mW; 1.56%); 74309 placed cells; 4.0% SLVT; 9 lockup latches
29_views_gate_2_1,2026-12-24,6dd2c90,views,,,,,,,views of the 2.1 layout read back (model within 5 ps of the netlist at every port but the bounded ones); 16 chains shift; IDCODE h3D4C7001; BIST clean and three stuck macros named at 0.833 ns
30_release_2_1,2026-12-24,a82d487,signoff --release,0.0220,0.0,0.0082,,0,11145.4,clean make signoff of a9ebf0e (inputs of a82d487) in 4086 s: SIGNOFF PASS for dholak_kvc_1200 and dholak_kvc (29 each; lock and record included) with scripts passing at both grades; --release on the main build: SIGNOFF PASS 29 each; CI on an idle machine 1060 s; tagged v2.1
31_victim_four_state,2026-12-24,2771d23,simulation,,,,,,,a_victim_exists fails in four states on 2.1 (workload 9 times; reorder; workload_access; random) from the stale head slot of the count-down buffer; proof: at least four candidates at every fill; assertion alone qualified in 2.2
32_walk_bound_spares,2026-12-24,91d5a5b,unit bench,,,,,,,walk turn in RTL: worst 10 loads under a PAGE_MAP stream (10005 on 2.1); needs 599 gates and 48 flops against 468 usable gates in the 18 groups within 46.3 um of the bank registers; not drawn in metal
33_metal_fix_2_2,2026-12-24,91d5a5b,signoff,0.0220,0.0,0.0082,,0,11145.4,metal-only fix: 6 pins moved and 12 nets rerouted on M2 to M4; no cell changed; SIGNOFF PASS with record for dholak_kvc_1200_eco (+22.0 ps; 69.64 mW; IR 1.86%) and dholak_kvc_eco (+173.4 ps; 58.48 mW; 1.56%)
34_views_gate_2_2,2026-12-24,d785090,views,,,,,,,views of the 2.2 layout read back within 0.1 ps of 2.1; 16 chains shift; IDCODE h4D4C7001; BIST clean and three stuck macros named at 0.833 ns; 20 of 20 script items
35_release_2_2,2026-12-24,9ca2428,signoff --release,0.0220,0.0,0.0082,,0,11145.4,clean make signoff of d785090 in 5590 s: SIGNOFF PASS at all four levels (2.1: 29 each; ECO: 30 each with frozen and record) and scripts passing on both netlists; --release PASS 30 each on the ECO configurations; CI 12 of 12 in 1527 s; tagged v2.2
36_grant_trial_2_3,2026-12-24,997b94a,layout,0.0131,0.0,0.0107,1,0,11101.3,trial of the 2.3 arbitration with the 2.1 spare groups: grant ends lose no gate level (last_word +42.0 routed against +49.0 in 2.2); slack and electrical at 1.2 GHz: setup +20.2 ps hold +7.4 ps
37_layout_2_3,2026-12-24,d9d1ba7,signoff,0.0167,0.0,0.0079,1,0,11101.3,2.3 layout with tie-high spares: one ECO round; SIGNOFF PASS with record for dholak_kvc_1200 (+16.7 ps cpl_data[24]; 69.47 mW; IR 1.86%) and dholak_kvc (+149.1 ps; 58.34 mW; 1.57%); 73920 placed cells; 3.7% SLVT; 9 lockup latches; every bank holds its spare share
38_views_gate_2_3,2026-12-25,a6ee4c9,views,,,,,,,views of the 2.3 layout read back (model within 1 ps of the netlist at every port but the bounded ones); 16 chains shift at 10 ns; IDCODE h5D4C7001; BIST clean and three stuck macros named at 0.833 ns; outputs known after reset at 0.833 ns; 20 of 20 script items
39_release_2_3,2026-12-25,49cf112,signoff --release,0.0167,0.0,0.0079,1,0,11101.3,clean make signoff of a6ee4c9 in 2787 s: SIGNOFF PASS for dholak_kvc_1200 and dholak_kvc (29 each) with the base-layer digest matched and scripts passing at both grades; --release PASS 29 each; CI 10 of 10 in 1073 s; tagged v2.3
40_test_patterns_2_3_1,2026-12-25,4e5da1a,test patterns,,,,,,,5401 patterns (3083 random loads and 2317 deterministic); stuck-at test coverage 98.43% [98.13; 98.69] on 8000 sampled faults (target met); transition 74.96% [73.58; 76.31] on 4000 (target missed; 763 blocked by the procedure)
41_timed_runs_2_3_1,2026-12-25,4e5da1a,timed runs,,,,,,,shift at SS and FF; capture and BIST at SS at 0.833 and 1.0 ns; outputs after reset at 0.833 ns: 11 of 11 pass with no timing-check violation and equal to zero delay; macros untimed
42_test_power_stil_2_3_1,2026-12-25,4e5da1a,test power,,,,,,,worst capture 102.3 mW and 2.21% drop at 0.833 ns with delays (113.6 mW and 2.31% without); shift 11.64 mW and 0.24%; STIL read back at both timing sets with no mismatch
43_release_2_3_1,2026-12-25,28a724d,signoff --release,0.0167,0.0,0.0079,1,0,11101.3,clean make signoff of 4b0118b: digest matched and SIGNOFF PASS for dholak_kvc_1200 and dholak_kvc (29 each) then the pattern simulation failed on a missing folder; after the fix a clean make signoff of 28a724d passed in 3532 s with SIGNOFF PASS at both grades and the scripts and pattern simulation passing; --release PASS 29 each with the transition target pending; CI 10 of 10 in 1431 s beside a sign-off run
45_layout_2_4,2026-12-25,8dc9171,signoff,0.0124,0.0,0.0082,5,0,11157.9,2.4 layout of the 8dc9171 RTL: two ECO rounds; dholak_kvc_1200 +12.4 ps (cpl_data[18]); 70.01 mW; IR 1.73%; dholak_kvc +148.5 ps; 58.79 mW; 1.46%; SIGNOFF FAIL at both grades with 27 of 29 checks passing: gatesim (reorder from all-ones refuses 2 completions on the synthesized and final netlists) and record (excepted endpoints 708 against 726 and wire length 491603 against 479790 um of 2.3); 74450 placed cells; 3.6% SLVT; 9 lockup latches; every bank holds its spare share but 14 bank-register ends have under 105 ps at 1.2 GHz
46_views_gate_2_4,2026-12-25,6d0599d,views,,,,,,,views of the 2.4 layout read back as a parent (model within 1.1 ps of the netlist but at the three resets and seven adm_req_seq bits up to 4.8 ps); 16 chains shift at 10 ns; IDCODE h6D4C7001; BIST clean and three stuck macros named at 0.833 ns; outputs known after reset at 0.833 ns; 20 of 20 target items at each grade; scan_en settle 0.224 ns not yet in flow/scan_en_settle.txt; STIL and pattern simulation not run
44_reset_faults_2_4,2026-12-25,de05371,bench,,,,,,,BIST status case (core reset at 8 offsets after Select-DR-Scan) and offer-through-BIST case in the bist run; both fail on the 2.3 RTL (h0003 read; desc_valid falls 2564 cycles after the start) and pass on 2.4; bist run 202 us simulated and 5.7 to 8.3 s under Verilator
47_test_data_2_4,2026-12-25,9a715ea,test patterns,,,,,,,5325 patterns (3019 random loads and 2305 deterministic); pattern simulation and STIL read-back at both timing sets with no mismatch; stuck-at test coverage 88.31% [87.58; 89.01] without the flush and whole-pattern credits (not run on 2.4); transition 75.68% [74.30; 77.01]; timed runs 11 of 11 pass
48_release_2_4,2026-12-26,9a715ea,signoff --release,0.0124,0.0,0.0082,5,0,11157.9,clean make signoff SIGNOFF_FLAGS=--release of 9a715ea in 3160 s: digest matched and SIGNOFF PASS for dholak_kvc_1200 and dholak_kvc (29 each) with the scripts and pattern simulation passing; --record PASS 28 each on the main build
