run,commit,lanes,scan_chains,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
synth-first,61c0389+rtl,8,32,synthesis,4,,,,,31960,63366,001-first-synthesis.rst
place-lanes8-norepair,ced5eb5,8,57,detailed placement,-33.13,-385.53,9.87,not routed,not routed,34196,68641,003-placed-timing.rst
size-lanes6,ced5eb5,6,53,detailed placement,100.80,0.00,15.07,not routed,not routed,33182,61222,002-lanes-choice.rst
size-lanes8,ced5eb5,8,57,detailed placement,75.06,0.00,17.55,not routed,not routed,34116,67255,002-lanes-choice.rst
size-lanes10,ced5eb5,10,62,detailed placement,67.10,0.00,13.80,not routed,not routed,36225,81184,002-lanes-choice.rst
place-lanes6,ced5eb5,6,53,detailed placement,59.92,0.00,17.67,not routed,not routed,33085,60034,003-placed-timing.rst
place-lanes6-wip,c92c7df+rtl edits,6,53,detailed placement,86.46,0.00,16.16,not routed,not routed,33119,60391,003-placed-timing.rst
cts-tree,523a21d+flow edits,6,54,clock tree,50.96,0.00,-36.24,not routed,not routed,33292,61348,007-clock-tree.rst
cts-repair,523a21d+flow edits,6,54,clock tree repair,65.67,0.00,5.67,not routed,not routed,33919,68798,007-clock-tree.rst
route-first,523a21d+flow edits,6,54,detailed route,82.40,0.00,-9.79,0,0,34076,70764,008-clock-layers.rst
global-route,523a21d+flow edits,6,54,global route repair,73.69,0.00,8.40,0,not routed,34076,70764,009-routed-design.rst
detail-route,523a21d+flow edits,6,54,detailed route,82.70,0.00,-9.93,0,0,34076,70764,009-routed-design.rst
route-eco,523a21d+flow edits,6,54,route ECO,82.70,0.00,10.19,0,0,34200,72166,009-routed-design.rst
final,523a21d+flow edits,6,54,final and GDS,82.70,0.00,10.19,0,0,34200,72166,009-routed-design.rst
final-rtl-b906011,b906011+flow edits,6,54,final and GDS,95.69,0.00,10.22,0,0,34099,71120,010-port-buffers.rst
final-port-buffers,7d0c00f+flow edits,6,54,final and GDS,92.00,0.00,10.11,0,0,34114,71205,010-port-buffers.rst
signoff-1,7eb9ab7,6,54,whole sign-off,96.09,0.00,9.47,0,0,34001,71205,011-first-signoff.rst
signoff-2,7eb9ab7,6,54,whole sign-off (PASS),96.09,0.00,9.47,0,0,34001,71205,012-signoff-pass.rst
signoff-clean,27d02c5,6,54,make signoff from a clean checkout (PASS),96.09,0.00,9.47,0,0,34001,71205,012-signoff-pass.rst
trunk-spacing,cacc4da,6,54,routed (manufacturability check),92.00,0.00,10.11,0,0,34114,71205,013-trunk-spacing.rst
r4-gate-fault,1ddccef,6,54,bench with a planted fault (caught by reset_core),,,,,,,,014-r4-gate-fault.rst
restitch-before,82c380a,6,54,final (stitch by location),66.71,0.00,8.54,0,0,34253,73240,015-scan-restitch.rst
restitch-cts,9195746,6,54,clock tree repair (chains stitched again),57.65,0.00,7.35,not routed,not routed,33448,63359,015-scan-restitch.rst
restitch-final,9195746,6,54,final (chains stitched again),91.53,0.00,8.85,0,0,33621,65341,015-scan-restitch.rst
signoff-3,83ecb29,6,54,whole sign-off (PASS),95.56,0.00,10.20,0,0,33508,65341,016-closure-signoff.rst
weight-select,f48fb99,6,54,equivalence of the placed netlist (proved after the fix),,,,,,,,017-weight-select-equivalence.rst
signoff-4,f48fb99,6,54,whole sign-off (PASS),75.63,0.00,8.83,0,0,33676,67167,018-final-signoff.rst
signoff-clean-2,31b7413,6,54,make signoff from a clean checkout (PASS),95.56,0.00,10.20,0,0,33508,65341,018-final-signoff.rst
signoff-clean-3,ecb1fa1,6,54,make signoff from a clean checkout (PASS),75.63,0.00,8.83,0,0,33676,67167,019-clean-checkout.rst
views-check,f48fb99,6,54,hand-off views against flat timing (PASS after the comparison's fixes),75.63,0.00,8.83,0,0,33676,67167,020-timing-views-checked.rst
release-1.0,f48fb99,6,54,whole sign-off with --release (PASS),75.63,0.00,8.83,0,0,33676,67167,021-release.rst
release-clean-1,6161a03,6,54,make signoff from a clean checkout (FAIL: view-check-fault crashed),75.63,0.00,8.83,0,0,33676,67167,022-release-clean-checkout.rst
release-clean-2,cdf77fe,6,54,make signoff with the release bars from a clean checkout (PASS),75.63,0.00,8.83,0,0,33676,67167,022-release-clean-checkout.rst
eco-1,2146008,6,54,ECO whole sign-off (FAIL: frozen exceptions not yet named; no record),75.64,0.00,8.83,0,0,33799,67280,023-eco-failed-check.rst
eco-2,e2a57e4,6,54,ECO whole sign-off with --record (PASS),75.64,0.00,8.83,0,0,33799,67280,023-eco-failed-check.rst
release-1.1-clean,197f044,6,54,make signoff with the release bars from a clean checkout, both releases (PASS),75.64,0.00,8.83,0,0,33799,67280,024-release-1.1-clean-checkout.rst
folded-1,70ebf1c,6,54,full implementation of the folded source and whole sign-off with --record (PASS),86.90,0.00,8.82,0,0,33525,63798,025-folded-source.rst
folded-clean,5e75446,6,54,make signoff with the release bars from a clean checkout (PASS),86.90,0.00,8.82,0,0,33525,63798,026-folded-clean-checkout.rst
gated-power,fa4dbe7,6,54,power check alone on the first gated build (61.26 mW; not a release),,,,0,0,33369,62078,027-gated-macro-clocks.rst
gated-assembly,9a908da,6,54,whole sign-off with --record (PASS; own manufacturability check FAIL: 2.392 um of trunk wire below M6),78.02,0.00,10.07,0,0,33284,61472,027-gated-macro-clocks.rst
release-1.2,569aca7,6,54,whole sign-off with --record (PASS; power 61.26 mW against the 65 mW goal),90.69,0.00,10.07,0,0,33369,62075,027-gated-macro-clocks.rst
release-1.2-clean,d51c713,6,54,make signoff with the release bars from a clean checkout (PASS),90.69,0.00,10.07,0,0,33369,62075,028-release-1.2-clean-checkout.rst
release-1.2-at-800ps,d51c713,6,54,release 1.2's final database timed at 800 ps with the 1250 MHz budgets (not built again),-19.54,-251.2,10.6,0,0,33369,62075,029-speed-grades.rst
grade-1250-first,aab8c7d,6,54,final database (own manufacturability check FAIL: 0.72 um of trunk wire on M5),34.23,0.00,9.49,0,0,33389,62285,029-speed-grades.rst
grade-1100,86640cf,6,54,whole sign-off with --record (PASS; power 61.42 mW against the 65 mW goal),96.48,0.00,9.78,0,0,33477,63109,029-speed-grades.rst
grade-1250,86640cf,6,54,whole sign-off with --record (FAIL: goals; open: bench clk_cfg, power, ir; stand-in power 69.66 mW against the 75 mW goal),44.11,0.00,9.43,0,0,33388,62271,029-speed-grades.rst
release-1.3-clean-1100,86640cf,6,54,make signoff with the release bars from a clean checkout (PASS),96.48,0.00,9.78,0,0,33477,63109,030-release-1.3-clean-checkout.rst
release-1.3-clean-1250,86640cf,6,54,make signoff with the release bars from a clean checkout (FAIL on the four tb/pending items only),44.11,0.00,9.43,0,0,33388,62271,030-release-1.3-clean-checkout.rst
release-1.3-1250-at-cfg-1600ps,86640cf,6,54,release 1.3's 1250 MHz final database rebuilt and timed with clk_cfg at 1.6 ns and AXI budgets of 643 ps (clk_cfg paths only; worst setup +140.5 ps SS),44.11,0.00,9.43,0,0,33388,62271,031-release-1.4.rst
grade-1100,da6995d,6,54,whole sign-off with --record (PASS; power 61.25 mW against the 65 mW goal),75.13,0.00,9.68,0,0,33354,62076,031-release-1.4.rst
grade-1250,da6995d,6,54,whole sign-off with --record (PASS; power 69.79 mW against the 75 mW goal),44.51,0.00,9.59,0,0,33456,63003,031-release-1.4.rst
release-1.4-clean-1100,559aa12,6,54,make signoff with the release bars from a clean checkout (PASS),75.13,0.00,9.68,0,0,33354,62076,032-release-1.4-clean-checkout.rst
release-1.4-clean-1250,559aa12,6,54,make signoff with the release bars from a clean checkout (PASS),44.51,0.00,9.59,0,0,33456,63003,032-release-1.4-clean-checkout.rst
spares-1100,6bed6f8,6,54,whole sign-off with --record (PASS; 69 spare modules; power 61.15 mW against the 65 mW goal),66.13,0.00,10.27,0,0,33580,63773,033-spare-cells.rst
spares-1250,6bed6f8,6,54,whole sign-off with --record (PASS; 69 spare modules; power 69.61 mW against the 75 mW goal),32.78,0.00,9.47,0,0,33659,64283,033-spare-cells.rst
release-1.5-clean-1100,f90e14d,6,54,make signoff with the release bars from a clean checkout (PASS; 69 spare modules),66.13,0.00,10.27,0,0,33580,63773,034-release-1.5-clean-checkout.rst
release-1.5-clean-1250,f90e14d,6,54,make signoff with the release bars from a clean checkout (PASS; 69 spare modules),32.78,0.00,9.47,0,0,33659,64283,034-release-1.5-clean-checkout.rst
eco-1100,b73cc11,6,54,whole sign-off of the ECO database with --record (PASS; 22 spare cells used; 51 nets rerouted; 8 masks; power 61.15 mW),66.13,0.00,10.27,0,0,33580,63773,035-release-1.6-eco.rst
eco-1250,b73cc11,6,54,whole sign-off of the ECO database with --record (PASS; 22 spare cells used; 54 nets rerouted; 8 masks; power 69.62 mW),32.78,0.00,9.47,0,0,33659,64283,035-release-1.6-eco.rst
release-1.6-clean-1100,bb1006c,6,54,make signoff with the release bars from a clean checkout (PASS; ECO on release 1.5's base; 51 nets rerouted),66.13,0.00,10.27,0,0,33580,63773,036-release-1.6-clean-checkout.rst
release-1.6-clean-1250,bb1006c,6,54,make signoff with the release bars from a clean checkout (PASS; ECO on release 1.5's base; 54 nets rerouted),32.78,0.00,9.47,0,0,33659,64283,036-release-1.6-clean-checkout.rst
release-1.7-1100,b19d25b,6,54,whole sign-off with --record (PASS; row end feeds; excess hold buffers taken out),84.75,0.00,9.46,0,0,33435,63246,037-release-1.7.rst
release-1.7-1250,b19d25b,6,54,whole sign-off with --record (PASS; row end feeds; excess hold buffers taken out),44.54,0.00,9.45,0,0,33508,63904,037-release-1.7.rst
compact-1100,b19d25b,6,54,whole sign-off with --record of eyre_ddce_compact (PASS; die 52359 um2),94.45,0.00,10.29,0,0,33363,62382,038-compact-derivative.rst
release-1.8-clean-1100,7681502,6,54,make signoff with the release bars from a clean checkout (PASS),84.75,0.00,9.46,0,0,33435,63246,039-release-1.8-clean-checkout.rst
release-1.8-clean-1250,7681502,6,54,make signoff with the release bars from a clean checkout (PASS),44.54,0.00,9.45,0,0,33508,63904,039-release-1.8-clean-checkout.rst
release-1.8-clean-compact,7681502,6,54,make signoff with the release bars from a clean checkout (PASS; second pass after the disk ran full),94.45,0.00,10.29,0,0,33363,62382,039-release-1.8-clean-checkout.rst
release-1.9-first-compact,13be075,6,54,check-rules-final on the first routed build of the mended source (FAIL; 0.162 um of trunk wire under double spacing; flow timing),56.97,0.00,10.58,0,0,33523,62990,040-release-1.9.rst
release-1.9-1100,0cb9bfe,6,54,whole sign-off with --record of eyre_ddce (PASS),80.42,0.00,9.76,0,0,33552,63036,040-release-1.9.rst
release-1.9-1250,0cb9bfe,6,54,whole sign-off with --record of eyre_ddce_1250 (PASS),49.79,0.00,7.56,0,0,33571,63452,040-release-1.9.rst
release-1.9-compact,0cb9bfe,6,54,whole sign-off with --record of eyre_ddce_compact (PASS),63.47,0.00,10.42,0,0,33524,63004,040-release-1.9.rst
release-1.9-clean-1100,aa73c6f,6,54,make signoff with the release bars from a clean checkout (PASS),80.42,0.00,9.76,0,0,33552,63036,041-release-1.9-clean-checkout.rst
release-1.9-clean-1250,aa73c6f,6,54,make signoff with the release bars from a clean checkout (PASS),49.79,0.00,7.56,0,0,33571,63452,041-release-1.9-clean-checkout.rst
release-1.9-clean-compact,aa73c6f,6,54,make signoff with the release bars from a clean checkout (PASS),63.47,0.00,10.42,0,0,33524,63004,041-release-1.9-clean-checkout.rst
dropped-beats-1100,b185ebc,6,54,whole sign-off with the release bars of release 1.9's layout with the new drops case (PASS),80.42,0.00,9.76,0,0,33552,63036,042-dropped-symbol-beats.rst
dropped-beats-1250,b185ebc,6,54,whole sign-off with the release bars of release 1.9's layout with the new drops case (PASS),49.79,0.00,7.56,0,0,33571,63452,042-dropped-symbol-beats.rst
dropped-beats-compact,b185ebc,6,54,whole sign-off with the release bars of release 1.9's layout with the new drops case (PASS),63.47,0.00,10.42,0,0,33524,63004,042-dropped-symbol-beats.rst
