run,level,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
bin_slice-stand-in-1,bin_slice,stand-in,floorplan (grid failed),,,,,,
bin_slice-stand-in-2,bin_slice,stand-in,placed (placement check failed),-151.4,-2360.8,-13.1,0.099,,4582.1
bin_slice-stand-in-3,bin_slice,stand-in,placed,53.7,0.0,-12.8,0.099,,4599.4
bin_slice-rtl-1,bin_slice,RTL 07:07,placed,27.7,0.0,-12.6,0.098,,6667.1
tile_sorter-rtl-1,tile_sorter,RTL 07:18 (placed slice views),placed,-327.9,-2987.7,-7.2,0.097,,9236.4
tile_sorter-rtl-2,tile_sorter,RTL 07:18 (placed slice views),placed,-129.8,-3943.0,-7.4,0.099,,9189.0
tile_sorter-rtl-3,tile_sorter,RTL 07:18 (placed slice views),placed,-100.7,-4838.9,-7.2,0.099,,9215.0
tile_sorter-rtl-4,tile_sorter,RTL 07:31 (routed slice views),placed,-79.1,-1565.4,-7.5,0.099,,9092.4
tile_sorter-rtl-5,tile_sorter,RTL 07:31 (routed slice views),placed,-101.3,-978.7,-7.3,,,9104.0
tile_sorter-cts-1,tile_sorter,RTL 07:31 (routed slice views),clock tree,-157.2,-17645.8,5.7,,,10260.3
tile_sorter-cts-2,tile_sorter,RTL 07:31 (routed slice views),clock tree,-110.4,-6180.3,7.7,,,10059.2
tile_sorter-rtl-6,tile_sorter,RTL 07:52 (routed slice views),placed,-3.8,-3.8,2.8,0.099,,9158.6
tile_sorter-cts-3,tile_sorter,RTL 07:52 (routed slice views),clock tree,-8.6,-17.7,10.0,,,10106.9
tile_sorter-groute-1,tile_sorter,RTL 07:31 (routed slice views),global route (stopped at round 23 of 50),,,,185314 tracks,,
tile_sorter-groute-2,tile_sorter,RTL 07:52 (routed slice views),global route,-488.3,-327455.1,-49.6,10283,,10817.5
bin_slice-window-32,bin_slice,RTL 07:19 at REORDER_WINDOW 32 (28107 cells and 11215 registers),synthesis,,,,,,9060.3
bin_slice-window-64,bin_slice,RTL 07:19 at REORDER_WINDOW 64 (29363 cells and 11765 registers),synthesis,,,,,,9315.2
bin_slice-window-96,bin_slice,RTL 07:19 at REORDER_WINDOW 96 (30768 cells and 12315 registers),synthesis,,,,,,9579.8
bin_slice-cts-1,bin_slice,RTL 07:07,clock tree (SRAM clocks on the nearest leaf),10.8,0.0,10.0,,,7338.7
bin_slice-cts-2,bin_slice,RTL 07:07,clock tree,31.5,0.0,10.0,,,7122.7
bin_slice-grt-1,bin_slice,RTL 07:07,global route (reserve 25%),35.4,0.0,10.0,29,,7205.2
bin_slice-grt-2,bin_slice,RTL 07:07,global route (reserve 20%),33.4,0.0,-3.9,16,,7208.6
bin_slice-grt-3,bin_slice,RTL 07:22,global route (10 um pin channels),11.5,0.0,10.0,36,,7114.0
bin_slice-grt-4,bin_slice,RTL 07:22,global route (density 0.62),18.5,0.0,7.8,10,,7104.7
bin_slice-route-1,bin_slice,RTL 07:22,routed (sign-off run 1),24.9,0.0,9.7,10,0,7104.7
bin_slice-grt-5,bin_slice,RTL 07:22,global route (no M4 straps and half-density band),25.6,0.0,10.5,5,,7107.0
bin_slice-route-2,bin_slice,RTL 07:31,routed (sign-off run 2),19.7,0.0,8.9,2,0,7136.8
tile_sorter-cts-4,tile_sorter,RTL 07:52 (routed slice views),clock tree (paired root),-58.4,-6890.5,10.0,,,10062.0
tile_sorter-spine118,tile_sorter,RTL 07:52 (routed slice views),global route (scratch floorplan of 118 rows),-427.9,-239144.0,7.5,217,,10357.9
tile_sorter-groute-3,tile_sorter,RTL 07:52 (routed slice views),global route (paired root),-575.1,-397791.9,-63.6,11460,,10666.1
tile_sorter-groute-4a,tile_sorter,RTL 07:52 (routed slice views),global route (M5 to M8 stacks of two cut rows; 84 rows),-490.7,-323459.3,-53.4,3354,,10717.4
tile_sorter-groute-4b,tile_sorter,RTL 07:52 (routed slice views),global route (channel rows only within 10 um of the spine; stopped in repair; setup before repair),-662.9,-577206.1,,59670,,
tile_sorter-groute-4c,tile_sorter,RTL 07:52 (routed slice views),global route (short stacks; spine of 100 rows),-465.7,-173514.3,-13.5,564,,10715.4
tile_sorter-groute-4d,tile_sorter,RTL 07:52 (routed slice views),global route (short stacks; spine of 110 rows),-368.1,-182560.6,-39.9,159,,10684.1
tile_sorter-groute-4f,tile_sorter,RTL 07:52 (routed slice views),global route (run 4d with signal wires priced 1.3 times in the clock stage),-262.0,-107805.2,5.6,151,,10800.4
tile_sorter-groute-4h,tile_sorter,RTL 07:52 (routed slice views),global route (run 4f with setup and hold repaired in one call),-195.6,-21104.1,-29.7,151,,11875.8
tile_sorter-groute-4,tile_sorter,RTL 07:52 (routed slice views),global route (make flow: short stacks; 110 rows; wires priced 1.3 times in the clock stage),-262.0,-107805.2,5.6,151,,10800.4
tile_sorter-groute-4i,tile_sorter,RTL 07:52 (routed slice views),global route (run 4h with a second round of repair),-209.4,-41784.9,-39.2,,,12091.0
tile_sorter-groute-4j,tile_sorter,RTL 07:52 (routed slice views),global route (run 4f with timing- and routability-driven global placement),-795.8,-368844.0,0.4,52243,,11421.7
tile_sorter-groute-4k,tile_sorter,RTL 07:52 (routed slice views),global route (run 4f placed again with the sequencer's own region and slice pins in the link regions),-258.9,-86817.3,-6.8,17,,10681.3
tile_sorter-groute-5,tile_sorter,RTL 07:52 (routed slice views),global route (make flow: short stacks; 110 rows; wires priced 1.3 times in the clock stage; sequencer and slice-pin logic in regions),-258.9,-86817.3,-6.8,17,,10681.3
bin_slice-signoff-4,bin_slice,RTL 727afee (rebuilt),sign-off PASS,45.1,0.0,8.3,0,0,7066.5
tile_sorter-groute-6,tile_sorter,RTL 727afee (routed slice views),global route (trees below the quarter taps on M2 to M7),-414.7,-97068.8,1.0,141,,10750.1
tile_sorter-groute-7,tile_sorter,RTL 727afee (routed slice views),global route (settings of groute-5),-286.1,-109671.0,8.0,14,,10830.0
tile_sorter-route-7,tile_sorter,RTL 727afee (routed slice views),detailed route stopped (9887 violations; no database),,,,14,9887,
tile_sorter-groute-8,tile_sorter,RTL 727afee (extracted slice views),global route (regions at fill 0.45; placement density 0.5),-163.3,-30312.2,-13.9,268,,11774.3
tile_sorter-route-8,tile_sorter,RTL 727afee (extracted slice views),detailed route stopped (16770 faults at extraction; no database),,,,268,16770,
tile_sorter-groute-9,tile_sorter,RTL 34f1531 (extracted slice views),global route (lanes count queue room; registered heads; slew repair in the clock stage; regions at fill 0.45; density 0.5),-92.0,-7485.2,1.8,71,,12218.7
tile_sorter-groute-10,tile_sorter,RTL 34f1531 (extracted slice views),global route (run 9 with regions at fill 0.5 and density 0.62),-87.5,-4349.5,2.6,111,,11872.6
tile_sorter-groute-11,tile_sorter,RTL 34f1531 (extracted slice views),global route (spine of 144 rows; regions at fill 0.4; density 0.55),-50.0,-110.5,10.1,47,,11555.6
tile_sorter-route-9,tile_sorter,RTL 34f1531 (extracted slice views),detailed route stopped by hand (66989 violations after four rounds),,,,71,66989,
tile_sorter-route-11,tile_sorter,RTL 34f1531 (extracted slice views),detailed route stopped after two rounds (5053 violations; 1245 M3 shorts at slice pins),,,,47,5053,
tile_sorter-route-12,tile_sorter,RTL 34f1531 (clipped slice abstract),routed with 173 markers (152 shorts; extraction refused),,,,47,173,11537.0
tile_sorter-signoff-1,tile_sorter,RTL 34f1531 (route-12),whole sign-off stopped in DRC (7 checks failed; 6 stopped by a name clash),-11.5,-15.5,,47,173,11537.0
tile_sorter-signoff-2,tile_sorter,RTL 34f1531 (route-12; tree nets renamed),sign-off of the checks run 1 could not judge,-15.7,-41.9,-3.5,47,173,11537.0
tile_sorter-groute-13,tile_sorter,RTL 34f1531 (clipped slice abstract),global route (AXI pins spread over slices 1 and 2 with their buffers in the spine; slew repair with 15% in hand at the clock stage and again after global routing where it buffered 22342 nets; setup and hold margins 15 ps),-149.0,-6269.2,-46.9,0,,13177.7
tile_sorter-groute-14,tile_sorter,RTL 34f1531 (clipped slice abstract),global route (AXI pins as in route-12 with their buffers in the spine below them; slew repair with 15% in hand at the clock stage; setup and hold margins 15 ps),-16.2,-49.3,15.0,0,,11738.6
tile_sorter-route-14,tile_sorter,RTL 34f1531 (clipped slice abstract),routed with 0 markers (AXI port buffers in the spine),9.2,0.0,-0.0,0,0,11738.6
tile_sorter-signoff-3,tile_sorter,RTL 34f1531 (route-14),whole sign-off to its end (open: slack hold; slew; ir; drc; equiv and rtl by configuration),23.7,0.0,-3.1,0,0,11549.8
tile_sorter-groute-15,tile_sorter,RTL 34f1531 (clipped slice abstract),global route (groute-14 with the H-tree drawn at 0.16 um and fixed in the clock stage; 2 threads),-36.2,-326.2,15.0,0,,11638.1
tile_sorter-route-15,tile_sorter,RTL 34f1531 (clipped slice abstract),routed from groute-15 (no markers; the H-tree kept as drawn),-1.3,-1.3,11.3,0,0,11638.1
tile_sorter-signoff-4,tile_sorter,RTL 34f1531 (route-14 with the ECO stage),whole sign-off: SIGNOFF OPEN (open: electrical 1 pin; drc 3 markers; ir tool row),23.7,0.0,0.6,0,0,11553.0
bin_slice-route-w32,bin_slice,RTL a6965c7 (window 32; rows one row above the spine-facing edge),routed with 0 markers,21.8,0.0,7.4,0,0,6807.4
tile_sorter-route-16,tile_sorter,RTL a6965c7 (window 32; 148-row spine),routed with 0 markers (chains by location),-4.8,-8.2,6.6,0,0,11383.0
tile_sorter-groute-17,tile_sorter,RTL a6965c7 (window 32; 148-row spine),global route (chains by clock leaf; 4 threads),-22.7,-60.3,15.1,0,,10664.1
tile_sorter-route-18,tile_sorter,RTL a6965c7 (window 32; 148-row spine),routed with 0 markers (chains by clock leaf),-9.3,-9.7,8.3,0,0,10877.2
tile_sorter-eco-18,tile_sorter,RTL a6965c7 (route-18),ECO stage in three passes (slew; setup by threshold),2.0,0.0,8.3,0,0,10877.4
tile_sorter-cts-19,tile_sorter,RTL a6965c7 (74-row spine),clock stage stopped (an H-tree buffer on a tap cell),,,,,,
tile_sorter-groute-20,tile_sorter,RTL a6965c7 (74-row spine),global route (stopped; overflow),-475.4,-168351.3,-40.8,17346,,10412.5
tile_sorter-groute-21,tile_sorter,RTL a6965c7 (74-row spine; L2 bus on M6 over the north slices),global route (stopped; overflow),-376.9,-125812.3,5.8,8275,,10411.9
tile_sorter-route-22,tile_sorter,RTL a6965c7 (96-row spine),detailed route stopped with 16682 markers in round 6,-316.4,-86899.7,10.4,4707,16682,10522.0
tile_sorter-route-23,tile_sorter,RTL a6965c7 (148 rows; centre-line grid; drawn H-tree; handshake pins at the channel mouth),detailed route stopped (206332 then 1138635 markers),-98.4,-2812.6,15.0,1,1138635,10993.6
tile_sorter-route-24,tile_sorter,RTL a6965c7 (148 rows; drawn H-tree; handshake pins at the channel mouth),routed with 0 markers; ECO left 4,-21.4,-173.9,10.1,1,4,10749.8
tile_sorter-route-25,tile_sorter,RTL a6965c7 (148 rows; route-18 flow; ECO with setup by threshold within 30 ps),routed with 0 markers and the ECO stage (sign-off run 5),2.0,0.0,8.3,2,0,10877.4
tile_sorter-route-26,tile_sorter,RTL a6965c7 (route-25 flow with the drawn H-tree),routed with 2 V6 markers on the drawn trunk,6.5,0.0,9.2,,2,10928.0
tile_sorter-route-27,tile_sorter,RTL a6965c7 (flow 0c00dae; router's H-tree; chains by leaf),routed with 0 markers; sign-off run 6 cut off after slack (setup and hold at sign-off) and equivalence (failed),-7.7,,-4.6,,0,
tile_sorter-route-28,tile_sorter,RTL a6965c7 (flow 586846b; router's H-tree),stopped by the machine's shutdown before detailed routing ended,,,,,,
tile_sorter-route-29,tile_sorter,RTL a6965c7 (flow 586846b; drawn H-tree),routed with 0 markers and the ECO stage; sign-off slack +0.8 setup and +10.4 hold,13.1,0.0,11.2,0,0,10867.7
tile_sorter-route-30,tile_sorter,RTL a6965c7 (route-29 flow with the centre-line grid and 5.4 um M9),routed with 0 markers and the ECO stage,12.0,0.0,9.8,0,0,11028.4
tile_sorter-route-31,tile_sorter,RTL a6965c7 (route-30 flow with M9 at 2.0 and 1.2 um; flow cc62d18),routed with 0 markers and the ECO stage; sign-off slack +22.3 setup and +8.9 hold,21.4,0.0,10.5,0,0,11004.8
tile_sorter-release-663baf0,tile_sorter,RTL a6965c7 (flow cc62d18 as at commit 663baf0; clean build folder),routed with 0 markers and the ECO stage; its figures equal route 31; top sign-off run 8: slack and IR pass and DRC fails on 3 rules,21.4,0.0,10.5,0,0,11004.8
tile_sorter-route-32,tile_sorter,RTL a6965c7 (flow of 663baf0 with the end via pad and six-row slice stacks; slice views of a slice with its east SRAM banks moved two sites),global route's setup repair taken back at -114.2 ps; routed with 0 markers at -101.9 ps; the ECO stage's route left 269 markers and its extraction refused the layout,-101.9,-200.7,14.1,0,0,10303.5
tile_sorter-route-33,tile_sorter,RTL a6965c7 (route-32 flow with the slice views of route 31's slice),routed with 0 markers and the ECO stage; equal to the release run at 55b60d4,11.8,0.0,11.2,0,0,10977.5
tile_sorter-release-55b60d4,tile_sorter,RTL a6965c7 (flow as at commit 55b60d4; clean build folder),routed with 0 markers and the ECO stage; its figures equal route 33; top sign-off run 9: SIGNOFF OPEN on the die area goal alone,11.8,0.0,11.2,0,0,10977.5
tile_sorter-route-34,tile_sorter,RTL a6965c7 (flow of e0187b3 with the south port buffers in the spine; slice of the release run at 55b60d4),routed with 0 markers and the ECO stage; sign-off slack +13.9 setup and +4.7 hold; flat run passes,6.9,0.0,11.7,0,0,10979.9
tile_sorter-release-47ec8ad,tile_sorter,RTL a6965c7 (flow as at commit 47ec8ad; clean build folder),routed with 0 markers and the ECO stage; its figures equal route 34; top sign-off run 10: SIGNOFF OPEN on the die area goal alone,6.9,0.0,11.7,0,0,10979.9
tile_sorter-chain-1,tile_sorter,RTL of the chain's first form (flow 18db91a; 88 rows),global route; 373 tracks before repair,-202.8,-39464.0,-30.1,2317,,
tile_sorter-chain-2,tile_sorter,RTL c7a629f (flow d18f06f with the layer plan's scan fix; 88 rows),global route; 9 tracks before repair,-211.5,-25738.4,10.8,15,,12741.0
tile_sorter-chain-3,tile_sorter,RTL c7a629f (flow 2fde409; 88 rows; setup repair taken back),global route; 11728 tracks before repair and 10185 gcell edges short after,-455.8,-170660.6,15.0,10185,,11783.3
tile_sorter-route-35,tile_sorter,RTL c7a629f (flow bee8f82; 122 rows),routed with 0 markers and the ECO stage (global route -48.9 ps and 2 tracks after repair),29.1,0.0,8.5,0,0,12036.8
tile_sorter-release-a9320df,tile_sorter,RTL c7a629f (flow as at commit a9320df; clean build folder),routed with 0 markers and the ECO stage; equal to route 35 at global route and route; top sign-off run 11: SIGNOFF FAIL on the VSS drop and two slew pins; die area open,29.1,0.0,8.5,0,0,12036.8
tile_sorter-release-8231298,tile_sorter,RTL 93eba7e (flow as at commit 8231298; clean build folder),routed with 0 markers and the ECO stage (route -1.0 ps hold at FF; 5 delay cells and 2 slew repairs); top sign-off run 12: SIGNOFF OPEN on the die area goal alone,32.5,0.0,5.5,0,0,12198.3
