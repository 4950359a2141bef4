run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
000,2026-12-21,ulc_tile,4_place,-29.0,-334,,,,,first synthesis at LANES 4 (24542 cells) and 3 (21678); LANES 4 kept
000,2026-12-21,ulc_tile,5_repair,19.4,0,1.4,,,3374,first tile placement; worst stages the phasor multiplier and the lane multiply
000,2026-12-22,ulc_top,5_repair,-87.5,-3181,-14.0,,,,first top placement; estimated tile view; generator multiplier stage 3 fails
001,2026-12-22,ulc_tile,6_2_global_route,-14.4,-131.7,5.8,0,,3602,global-route estimate with a hold margin of 6 ps
001,2026-12-22,ulc_tile,6_final,11.2,0,1.1,0,0,3602,sign-off FAIL on rtl (layout older than the multiplier RTL) and record (no first row)
002,2026-12-22,ulc_tile,6_2_global_route,-10.6,-17.8,12.0,0,,3378,rebuilt from the current RTL with a hold margin of 12 ps
002,2026-12-22,ulc_tile,6_final,7.7,0,7.9,0,0,3378,sign-off PASS with figures recorded
003,2026-12-22,ulc_tile,5_repair,97.0,0,0.3,,,,lanes and phasor multiplier rebalanced; ideal clocks
003,2026-12-22,ulc_tile,6_2_global_route,-0.8,,12.0,0,,,worst path wgt_abort to the bank clock-gate enables
003,2026-12-22,ulc_tile,6_final,28.0,0,8.8,0,0,3010,sign-off PASS with figures recorded
004,2026-12-22,ulc_top,5_repair,21.0,0,-7.1,,,,first top placement with the routed tile's views; ideal clocks; hold not yet repaired
005,2026-12-22,ulc_top,6_1_cts,,,-50.7,,,,stock tree settings; hold repair stopped at its limit of 7057 buffers (RSZ-0060)
005,2026-12-22,ulc_top,6_1_cts,3.3,0,7.7,,,,leaves of 40 um and 20 sinks without dummy loads; chains in clock leaf order; 3856 hold buffers
005,2026-12-22,ulc_top,6_2_global_route,43.0,0,12.0,0,,,1148 more hold buffers; no pin slew limit yet
005,2026-12-22,ulc_top,6_3_detail_route,,,,,65,,stopped at pass 7; 63 violations between south-edge pins and M5 strap ends
006,2026-12-22,ulc_tile,6_final,28.0,0,8.8,0,0,3010,rebuilt on the flow of run 005; sign-off PASS with the figures of run 003
006,2026-12-22,ulc_top,6_2_global_route,59.7,,11.9,0,,,development flat timing: hold -6.6 ps out of a tile at SS and -4.3 ps into a tile at FF
006,2026-12-22,ulc_top,6_final,47.3,,-25.8,0,0,,flow's final report; no sign-off run; the flow changed for run 007
007,2026-12-22,ulc_tile,6_final,26.2,0,7.0,0,0,3012,clock port buffer at the roots; sign-off PASS
007,2026-12-22,ulc_top,6_2_global_route,10.8,,11.0,0,,,tiles' arcs derated early in the repairs; development flat timing meets hold
007,2026-12-22,ulc_top,6_final,34.6,0,0.3,0,0,5329,sign-off FAIL on ir (VSS 1.559%); clocks (port skew and typical-corner clock slew) and electrical (five pins of slew) pending; flat timing passes
008,2026-12-22,ulc_top,6_2_global_route,39.0,0,12.0,0,,,clock tree by script (root at the pin; H to the tiles; register tree delayed to the tiles registers); mean clock arrival 485.8 ps at SS against 637.1; 2967+574 hold buffers against 5331+1067; port registers 131.5 ps apart at SS (two scan-chain ends); 30% slew margin
009,2026-12-22,ulc_top,6_2_global_route,32.7,0,12.0,0,,,RTL of 21166ca and flow of 9e8ec52; port registers 34.5 ps off their mean at SS (46.7 ps apart) on global-route estimates; 3643+634 hold buffers; 32 clock pins over 60 ps at SS (worst 100.6 on a weight-bus gated leaf)
009,2026-12-23,ulc_top,6_final,65.3,0,-8.9,0,,5286,sign-off (all but drc) FAIL: port skew 23.4 ps, drop 0.913% and slew pass; clock slew 69.3 ps at TT on 2 pins; hold -8.9 ps at FF on ant_data inputs; gatesim scan_traffic; levels
010,2026-12-23,ulc_tile,6_final,26.8,0,8.2,0,0,3011,make signoff in a fresh clone at 12 threads; flow reads the SDC after the wire estimate; views without output loads; SIGNOFF PASS and release run PASS
010,2026-12-23,ulc_top,6_2_global_route,-8.6,-8.6,11.8,0,,,far-register pass and chains ordered before the port-register outliers; a late chain end placed beside a leaf near the median; tiles' early delay derate 0.90; 6718+451 hold buffers
010,2026-12-23,ulc_top,6_final,-20.1,-20.1,-10.3,0,0,5567,make signoff at c8930bc: SIGNOFF FAIL on slack alone (setup 1 endpoint at SS; hold 14 endpoints at FF); port skew 36.7 ps and clock slew 49.1 ps pass; drc passes; flat timing fails on the same paths and -0.3 ps out of a tile
011,2026-12-23,ulc_top,6_2_global_route,6.2,0,12.0,0,,,make signoff at 2f71cfd; same layout as run 010 through the tree stage, different from global route on; 6718+1511+3 hold buffers
011,2026-12-23,ulc_top,6_final,-20.7,-31.1,4.3,0,0,5569,ECO stage (81820e8 scripts): 166 hold endpoints under 10 ps mended, routed clean; SIGNOFF FAIL on setup alone (2 endpoints at SS); hold passes at every corner; flat timing fails on setup alone, hold out of a tile +11.4 ps
012,2026-12-23,ulc_top,6_2_global_route,-7.3,-7.3,12.0,0,,,make signoff at b6ebb34; same layout as runs 010 and 011 through the tree stage; 6718+136+6 hold buffers
012,2026-12-23,ulc_top,6_final,28.1,0,2.7,0,0,5502,ECO stage with later capture clocks (3 BUFx4 stages on 2 registers) and 370 hold buffers; SIGNOFF PASS; flat timing passes (hold out of a tile +12.3 ps at FF); release run in the record
012,2026-12-23,ulc_tile,6_final,26.8,0,8.2,0,0,3011,make signoff at b6ebb34 (tile inputs as b7ba573); views equal run 011's; SIGNOFF PASS and release run PASS
013,2026-12-24,ulc_top,6_1_cts,46.5,0,9.3,,,,balanced register tree by region on the placement of 423e7b5's flow; spread 32.8 ps at SS on estimated wires; 2113 hold buffers
013,2026-12-24,ulc_top,6_2_global_route,86.4,0,12.0,0,,,same tree; 249+2 hold buffers at global route
013,2026-12-24,ulc_tile,6_final,26.7,0,9.4,0,0,3011,scan_en hold repaired and timed in shift mode; SIGNOFF PASS
013,2026-12-24,ulc_top,6_final,96.9,0,6.5,0,0,5129,development build at 8 threads on the balanced tree; spread 38.2 ps at SS; 1791+306+37 hold buffers; SIGNOFF PASS
014,2026-12-24,ulc_top,6_1_cts,36.4,0,1.9,,,,development tree on run 013's placement: slew limit 35 ps before the balance and top 15 ps ahead of the tiles; spread 30.9 ps at SS on estimated wires; 1895 hold buffers
014,2026-12-24,ulc_top,6_2_global_route,73.6,0,12.0,0,,,same development tree; 375+37 hold buffers at global route
014,2026-12-24,ulc_tile,6_final,31.2,0,7.4,0,0,3011,release 1.1: make signoff at 12 threads from a fresh clone (0afae5b); SIGNOFF PASS and release run PASS
014,2026-12-24,ulc_top,6_1_cts,53.0,0,9.5,,,,release 1.1 tree at 0afae5b; spread 32.1 ps at SS on estimated wires; 2149 hold buffers
014,2026-12-24,ulc_top,6_2_global_route,85.1,0,12.0,0,,,release 1.1; 461+65 hold buffers; repeated exactly by a second build from the tree database
014,2026-12-24,ulc_top,6_final,75.5,0,5.0,0,0,5211,release 1.1 (ECO onward at 8d27b43); spread 49.5 ps at SS; 2149+526+181 hold buffers; clock slew 49.8 ps at TT; hold at FF +4.993 ps misses the +5 ps target; SIGNOFF PASS
015,2026-12-24,ulc_tile,6_final,31.2,0,7.4,0,0,3011,release 1.1: one uninterrupted make signoff at 12 threads from a fresh clone (b842221); reports equal to run 014's; SIGNOFF PASS and release run PASS
015,2026-12-24,ulc_top,6_2_global_route,85.1,0,12.0,0,,,release 1.1 at b842221; tree and global route reports equal to run 014's; 2149+526 hold buffers
015,2026-12-24,ulc_top,6_final,75.4,0,10.0,0,0,5211,release 1.1 at b842221; ECO with 7 explicit hold buffers in one round; 2149+526+186 hold buffers; hold at FF +9.991 ps; SIGNOFF PASS and release run PASS
016,2026-12-25,ulc_tile,6_final,31.2,0,2.4,0,0,3064,development at 7b7d814: first spare script (16 clusters; 368 spares on one tie a cluster); no ECO stage; hold at FF +2.4 ps on a scan input
016,2026-12-25,ulc_tile,6_final,31.2,0,9.9,0,0,3064,development: the same tile through the timing ECO stage at 10 ps of hold (32 endpoints; second round nothing short)
016,2026-12-25,ulc_top,6_2_global_route,87.4,0,12.2,0,,,development at 7b7d814: 50 spare clusters; 1709+332 hold buffers
016,2026-12-25,ulc_top,6_final,102.5,0,11.1,0,0,5310,development: timing ECO routed in one try after the pin access guard (910 s at 8 threads); 1709+332+449 hold buffers
016,2026-12-25,ulc_top_eco,6_final,24.5,0,11.8,0,8,5310,development: metal-only ECO on shared ties; 32 spares; 100 nets on M2 to M4; equiv bench gatesim frozen pass; 8 checker markers on changed nets; grid fails on open spare supply pins
016,2026-12-25,ulc_top,6_final,73.1,0,10.0,0,0,5393,development second top: current spare script (61 clusters; a tie a spare) on the first tile's views; 2068+630+185 hold buffers; timing ECO 1405 s at 12 threads in two rounds
016,2026-12-25,ulc_top_eco,6_final,8.8,0,11.0,0,0,5393,development second top: metal-only ECO; held wires as obstructions; route clean at the first try (96 nets; 32 ties emptied); sign-off without decks 25 PASS (routing, grid, frozen: 0 cells changed, 128 nets); setup +8.8 ps (flow) and +5.4 ps (sign-off) miss +20 ps
017,2026-12-25,ulc_tile,6_final,31.7,0,10.1,0,0,3077,release 1.2 (ee17c9e): one make signoff at 12 threads; 16 spare clusters (368 spares + 368 ties); timing ECO 568 s; sign-off PASS and release run PASS
017,2026-12-25,ulc_top,6_final,100.4,0,12.0,0,0,5469,release 1.2 base: 62 spare clusters (1434 + 1434 ties); setup reserve 110 ps at the rounding registers; 2038+469+606 = 3113 hold buffers (target 3000 missed); timing ECO 1051 s; sign-off PASS
017,2026-12-25,ulc_top_eco,6_final,79.3,0,12.1,0,0,5469,release 1.2 metal-only saturation ECO: 32 spares; 96 nets on M2 to M4 clean at the first try (81 s); sign-off PASS: 0 cells added/moved/resized, 128 rerouted nets; setup +74.8 ps by sign-off
017,2026-12-25,ulc_top,6_2_global_route,43.8,0,11.9,0,,,development on run 017's tree: clock nets held to M4 and M5; 751+274 hold buffers at global route (3086 in all); dropped
017,2026-12-25,ulc_top,6_final,93.9,0,11.3,0,0,,development on run 017's routed top: ECO stage tile clock correction (1 BUFx4; drift -24.5 to +3.9 ps); 178 ECO hold buffers (2685 in all); sign-off timing +93.4/+11.3 ps; flat +81.9 ps setup SS and +10.1 ps hold FF
018,2026-12-25,ulc_tile,6_final,31.7,0,10.1,0,0,3077,release 1.3 (fcbf22c): one make signoff at 12 threads; tile as in release 1.2; timing ECO 528 s; sign-off PASS and release run PASS
018,2026-12-25,ulc_top,6_final,48.8,0,10.1,0,0,5434,release 1.3 base: SRAM checks derated 10%; ECO stage tile clock correction (1 BUFx4; drift -18.3 to +9.5 ps); 2071+403+115 = 2589 hold buffers (target 3000 met); timing ECO 1215 s; sign-off PASS (setup +48.3 ps; hold +10.1 ps at the SRAM's we_in)
018,2026-12-25,ulc_top_eco,6_final,53.7,0,11.8,0,0,5434,release 1.3 metal-only saturation ECO: 32 spares; 96 nets on M2 to M4 clean at the first try (76 s); sign-off PASS: 0 cells added/moved/resized, 128 rerouted nets; setup +47.1 ps by sign-off (+77.3 ps on the patched rounding paths)
