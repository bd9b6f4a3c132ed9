run,level,stage reached,setup wns SS (ps),setup tns SS (ps),hold SS (ps),hold FF (ps),overflow,DRC,cell area (um2),cells,record
pme_slice_backend_1,pme_slice,global route (detailed route stopped: pins without access points),141.1,0.0,21.5,15.0,,,2586.6,17059,pme_slice_backend_1.rst
pme_slice_backend_2,pme_slice,sign-off,179.1,0.0,16.3,2.9,0,0,2614.5,17713,pme_slice_backend_2.rst
pme_slice_backend_3,pme_slice,sign-off,153.9,0.0,38.6,16.6,0,0,2731.7,19365,pme_slice_backend_3.rst
synthesis_1,pme_slice,synthesis,,,,,,,4907.2,14738,synthesis_1.rst
placement_1,pme_slice,global placement,94.4,0.0,,,,,,,placement_1.rst
placement_1,pme,global placement,29.3,0.0,,,,,,,placement_1.rst
pme_slice_signoff_1,pme_slice,sign-off,144.0,0.0,17.9,6.9,0,0,2751.0,19643,pme_slice_signoff_1.rst
pme_backend_1,pme,detailed route (stopped: pins without access points),65.4,0.0,22.3,20.0,,,3719.2,28299,pme_backend_1.rst
pme_backend_2,pme,routed with 4938 router violations,72.2,0.0,32.0,14.9,194,4925,3815.2,30072,pme_backend_2.rst
pme_backend_3,pme,GDS with 4716 router violations,138.6,0.0,32.1,15.1,154,4717,3750.4,29177,pme_backend_3.rst
pme_signoff_1,pme,sign-off without DRC,157.3,0.0,32.2,15.2,154,5434,3750.4,29177,pme_signoff_1.rst
pme_backend_4,pme,GDS with 0 router violations,65.5,0.0,48.0,16.0,216,0,3727.2,28592,pme_backend_4.rst
pme_slice_signoff_2,pme_slice,sign-off (no record row),125.2,0.0,43.7,22.5,1,0,2755.8,19603,pme_slice_signoff_2.rst
pme_signoff_2,pme,sign-off with DRC,62.5,0.0,47.3,14.6,216,0,3727.2,28592,pme_signoff_2.rst
pme_slice_signoff_3,pme_slice,sign-off (PASS),125.2,0.0,43.7,22.5,,0,2755.8,19603,pme_slice_signoff_3.rst
rebuild_1,pme,flat timing of both levels after make signoff from a clean checkout,64.9,0.0,47.8,16.0,,0,3727.2,28592,rebuild_1.rst
rebuild_2,pme,flat timing of both levels after make signoff from a clean checkout,64.9,0.0,47.8,16.0,,0,3727.2,28592,rebuild_2.rst
pme_signoff_3,pme,sign-off (record updated after the R25 change),126.5,0.0,28.5,15.4,171,0,3693.1,27836,pme_signoff_3.rst
rebuild_4,pme,flat timing of both levels after make signoff from a clean checkout,130.9,0.0,24.2,14.9,171,0,3693.1,27836,rebuild_4.rst
rebuild_3,pme,make signoff from a clean checkout after the R25 change (top record check failed: setup and cell count moved),126.5,0.0,28.5,15.4,171,0,3693.1,27836,pme_signoff_3.rst
gate_bist_1,pme,memory BIST on the routed netlists of rebuild 4,,,,,,,,,gate_bist_1.rst
pme_congestion_1,pme,routed with no gcell over capacity (layout of commit 90a19c8),130.1,0.0,27.0,5.1,0,0,3207.5,21433,pme_congestion_1.rst
pme_cells_1,pme,cells added by the top's layout (layout of commit 90a19c8),130.1,0.0,27.0,5.1,0,0,3207.5,21433,pme_cells_1.rst
pme_mutant_12,pme,mutation check (29 of 30 caught),,,,,,,,,pme_mutant_12.rst
tool_messages_1,pme,records only (no run),,,,,,,,,tool_messages_1.rst
ir_repair_1,pme_slice,IR repair stage (0.504% to 0.401% VDD),125.3,0.0,44.1,22.6,,0,2755.8,19603,ir_repair_1.rst
ir_repair_1,pme,IR repair stage (2.180% to 1.633% VDD),130.1,0.0,27.0,5.1,0,0,3207.5,21433,ir_repair_1.rst
signoff_4,pme_slice,sign-off (PASS; recorded),125.3,0.0,44.1,22.6,,0,2755.8,19603,signoff_4.rst
signoff_4,pme,sign-off (PASS; recorded),130.1,0.0,27.0,5.1,0,0,3207.5,21433,signoff_4.rst
release_1,pme_slice,make signoff with the release bars (PASS),125.3,0.0,44.1,22.6,,0,2755.8,19603,release_1.rst
release_1,pme,make signoff with the release bars (PASS),130.1,0.0,27.0,5.1,0,0,3207.5,21433,release_1.rst
eco_1,pme_eco,make signoff with the ECO (PASS; recorded),131.1,0.0,27.0,4.2,,0,3208.1,21440,eco_1.rst
release_2,pme_slice,make signoff with the release bars (PASS),125.3,0.0,44.1,22.6,,0,2755.8,19603,release_2.rst
release_2,pme,make signoff with the release bars (PASS),130.1,0.0,27.0,5.1,0,0,3207.5,21433,release_2.rst
release_2,pme_eco,make signoff with the release bars (PASS),131.1,0.0,27.0,4.2,,0,3208.1,21440,release_2.rst
release_2_repeat,pme_slice,make signoff with the release bars (PASS),125.3,0.0,44.1,22.6,,0,2755.8,19603,release_2.rst
release_2_repeat,pme,make signoff with the release bars (PASS),130.1,0.0,27.0,5.1,0,0,3207.5,21433,release_2.rst
release_2_repeat,pme_eco,make signoff with the release bars (PASS),131.1,0.0,27.0,4.2,,0,3208.1,21440,release_2.rst
grade_1ghz_1,pme_slice,release 1.1's layout timed at 1.000 ns (slack; no new layout),-27.1,-79.7,44.1,22.6,,,2755.8,19603,grade_1ghz_1.rst
grade_1ghz_1,pme,release 1.1's top timed at 1.000 ns (slack; no new layout),-44.9,-255.6,27.0,4.2,,,3208.1,21440,grade_1ghz_1.rst
grade_1ghz_2_P2,pme_slice,sign-off (PASS but record),65.1,0.0,,20.3,0,0,2772.2,19795,grade_1ghz_2.rst
grade_1ghz_2_T14,pme,sign-off slack clocks power ir (PASS),47.0,0.0,15.0,3.4,0,,3342.2,23218,grade_1ghz_2.rst
release_3,pme_slice,make signoff with the release bars (PASS),125.3,0.0,44.1,22.6,,0,2755.8,19603,grade_1ghz_release.rst
release_3,pme,make signoff with the release bars (PASS),130.1,0.0,27.0,5.1,0,0,3207.5,21433,grade_1ghz_release.rst
release_3,pme_eco,make signoff with the release bars (PASS),131.1,0.0,27.0,4.2,,0,3208.1,21440,grade_1ghz_release.rst
release_3,pme_slice_1ghz,make signoff with the release bars (PASS),65.1,0.0,50.7,20.3,,0,2772.2,19795,grade_1ghz_release.rst
release_3,pme_1ghz,make signoff with the release bars (PASS),47.0,0.0,15.0,3.4,0,0,3342.2,23218,grade_1ghz_release.rst
grade_1ghz_spares_1_L1,pme_slice,sign-off (PASS),58.0,0.0,44.6,21.9,,0,2770.8,19718,grade_1ghz_spares_1.rst
grade_1ghz_spares_1_L1,pme,sign-off (PASS; VDD drop 1.7446% over the release's 1.70%),29.3,0.0,28.0,7.8,0,0,3362.5,22929,grade_1ghz_spares_1.rst
grade_1ghz_spares_1_L2,pme,flow; sign-off power and ir (VDD drop 1.7009%),46.8,0.0,20.3,7.2,0,,3291.4,22271,grade_1ghz_spares_1.rst
grade_1ghz_spares_1_L3,pme,flow; sign-off power and ir (VDD drop 1.6993%; dropped),22.8,0.0,28.5,10.9,0,,3295.1,22308,grade_1ghz_spares_1.rst
grade_1ghz_spares_1_L4,pme,sign-off (PASS; recorded; VDD drop 1.5993%),59.9,0.0,20.3,7.0,0,0,3291.4,22271,grade_1ghz_spares_1.rst
release_4,pme_slice,make signoff with the release bars (PASS),125.3,0.0,44.1,22.6,,0,2755.8,19603,grade_1ghz_spares_release.rst
release_4,pme,make signoff with the release bars (PASS),130.1,0.0,27.0,5.1,0,0,3207.5,21433,grade_1ghz_spares_release.rst
release_4,pme_eco,make signoff with the release bars (PASS),131.1,0.0,27.0,4.2,,0,3208.1,21440,grade_1ghz_spares_release.rst
release_4,pme_slice_1ghz,make signoff with the release bars (PASS),58.0,0.0,44.6,21.9,,0,2770.8,19718,grade_1ghz_spares_release.rst
release_4,pme_1ghz,make signoff with the release bars (PASS),59.9,0.0,20.3,7.0,0,0,3291.4,22271,grade_1ghz_spares_release.rst
flag_1,pme_1ghz_eco,sign-off in the working checkout (PASS),61.8,0.0,20.3,7.0,0,0,3291.4,22271,flag_1.rst
release_5,pme_1ghz_eco,make signoff with the release bars (PASS),61.8,0.0,20.3,7.0,0,0,3291.4,22271,flag_release.rst
lp_1,pme_slice_lp,sign-off in the working checkout (PASS),91.7,0.0,68.5,25.9,0,0,2772.7,19823,lp_1.rst
lp_1,pme_lp,sign-off in the working checkout (PASS),88.4,0.0,31.6,10.4,0,0,3282.5,22448,lp_1.rst
release_6,pme_slice_lp,make signoff with the release bars (PASS),91.7,0.0,68.5,25.9,0,0,2772.7,19823,lp_release.rst
release_6,pme_lp,make signoff with the release bars (PASS),88.4,0.0,31.6,10.4,0,0,3282.5,22448,lp_release.rst
pages_1,pme_slice_4k,sign-off in the working checkout (PASS),141.1,0.0,62.9,22.1,0,0,2804.8,19952,pages_1.rst
pages_1,pme_4k,sign-off in the working checkout (PASS),36.2,0.0,10.8,4.3,0,0,3357.0,23050,pages_1.rst
release_7,pme_slice_4k,make signoff-release-1.6 with the release bars (PASS),141.1,0.0,62.9,22.1,0,0,2804.8,19952,pages_release.rst
release_7,pme_4k,make signoff-release-1.6 with the release bars (PASS),36.2,0.0,10.8,4.3,0,0,3357.0,23050,pages_release.rst
