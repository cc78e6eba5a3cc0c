run,date,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
lane_quad-place-1,2026-12-20,a95fd28,place,-46.0,-19655,-6.2,0.0996,,18644
lane_quad-place-2,2026-12-20,dd4c738,place,-51.4,-23632,-4.1,0.0984,,17424
lane_quad-place-3,2026-12-20,working tree,place,-1.2,-294,-4.6,0.0993,,18812
lane_quad-place-4,2026-12-20,working tree,place,-1.4,-367,-5.9,0.0996,,19132
lane_quad-place-5,2026-12-20,working tree,place,-4.4,-2284,-4.8,0.0987,,19132
lane_quad-route-1,2026-12-20,b0072af,global route (stopped at the judgement),-322.5,-198535,3.9,0,,19132
lane_quad-route-trial-1,2026-12-20,working tree (scratch copy),detailed route (not closed),-198.2,-130087,7.2,0,5377,19132
base_dft-route-1,2026-12-20,working tree,global route (overflow at the die ends),-488.2,-1012404,-23.4,244 gcell edges,,113854
base_dft-route-2,2026-12-20,working tree,detailed route (stopped: 231 macro pins without access),-432.6,,-0.3,0,,114306
base_dft-route-3,2026-12-20,working tree,detailed route (not closed),-440.2,-861957,-5.3,0,441,114306
base_dft-route-4,2026-12-20,working tree,detailed route (not closed),,,,0,42,114306
base_dft-route-5,2026-12-20,working tree,detailed route,-399.5,-845225,-10.7,0,0,114306
base_dft-final-1,2026-12-20,working tree,fill and final DEF (GDS and sign-off not run),-72.4,-204293,-16.5,0,0,114306
lane_quad-route-up,2026-12-20,working tree before 02c7d1a (upright SRAMs),final (routed; GDS and views),-42.5,-28451,3.3,0,0,19132
lane_quad-place-6,2026-12-20,working tree,place,-0.2,-0.3,-7.2,,,19132
lane_quad-route-2,2026-12-20,02c7d1a,final (routed; GDS and views),-40.2,-27217,3.2,0,0,19132
lane_quad-signoff-1,2026-12-20,02c7d1a,sign-off timing of route-2 (electrical failed; slack open),-4.4,-422.8,8.2,,,19132
lane_quad-route-3,2026-12-20,working tree,final (routed; GDS and views),-41.7,-27419,3.7,0,0,19132
lane_quad-signoff-2,2026-12-21,working tree,sign-off timing of route-3 (partial; slack open),-4.5,-320.5,8.6,,,19132
base_dft-final-spine,2026-12-21,working tree on 6d7c0b0,final and GDS (sign-off routing and LVS pass),-71.1,-193071,6.3,0,0,114306
lane_quad-signoff-3,2026-12-21,ca73e8a,whole sign-off of route-3 (FAIL: coverage mutants crossings ir exceptions record; slack open),-4.5,-320.5,8.6,,0,19132
base_dft-place-6,2026-12-21,ca73e8a,place on the partition's own views (stopped: 2 unconstrained endpoints),,,,,,114306
base_dft-final-2,2026-12-21,223c98c,final on route-3 views,-70.6,-195882,5.6,0,0,114306
base_dft-signoff-1,2026-12-21,223c98c,sign-off timing of final-2 (slack open),-239.1,,-28.2,,,114306
lane_quad-route-4,2026-12-21,d81ae23,final (routed; GDS and views; SRAM edge straps),-41.8,-26816,3.7,0,0,19132
lane_quad-signoff-4,2026-12-21,d81ae23,whole sign-off of route-4 (FAIL: mutants crossings ir; slack open),-7.1,-449.1,6.2,,0,19132
lane_quad-route-5,2026-12-21,working tree on a55c246,global route (stopped: 50 ps lane hold margin added 6110 buffers),-251.3,-39634,-51.0,0,,19132
base_dft-final-3,2026-12-21,6d7c0b0,final and GDS on route-4 views,-67.2,-181085,8.9,0,0,114306
base_dft-signoff-2,2026-12-21,6d7c0b0,whole sign-off of final-3 (killed by the host's memory limit after 30 min; routing failed 1098 M4 markers),-108.1,,-32.9,,1098,114306
lane_quad-route-6,2026-12-21,a8a8fdf,final (routed; GDS and views; core-edge straps),-39.1,-26086,3.9,0,0,19132
base_dft-final-4,2026-12-21,321f91f,final and GDS on route-6 views (fail-log pin stubs),-65.5,-182286,7.3,0,0,114306
base_dft-signoff-3,2026-12-21,3a2d22b,whole sign-off of final-4 (stopped: 35 fail-log nets unconnected in the parasitics; no timing check could run),,,,,0,114306
base_dft-final-5,2026-12-21,f6265ec,final and GDS on route-6 views (fail log on widened pins),-65.7,-182807,7.1,0,0,114306
lane_quad-signoff-5,2026-12-21,1b6b5ed,whole sign-off of route-6 (OPEN: slack on the pending list; every other check passed),-3.8,-164.1,8.7,,0,19132
base_dft-signoff-4,2026-12-21,f6265ec,whole sign-off of final-5 (FAIL: crossings routing ir clocks; slack and levels open),-133.6,-12410,-20.0,,0,114306
lane_quad-eco-1,2026-12-21,working tree,eco and final on a copy of route-3 (join pins and cleared M5 tracks; GDS not written),-40.4,-26754,5.0,,0,19132
lane_quad-signoff-eco-1,2026-12-21,working tree,sign-off timing of eco-1 (slack open; electrical and clocks pass),-2.9,-129.2,8.5,,,19132
lane_quad-route-7,2026-12-21,5e64b1b,final (routed; lane ECO; GDS and views; built by make quad-handoff),-0.1,-0.1,6.2,0,0,19132
lane_quad-timing-7,2026-12-21,5e64b1b,sign-off slack and electrical of route-7 (slack open: one lane output at -0.6 ps; electrical passed),-0.6,-0.6,9.3,,,19132
base_dft-route-7,2026-12-21,006076b,global route on route-7 views without the partition clock pins raised (stopped: setup -25.9 ps on a memory-test path into the fail log),-25.9,-202.9,-1.3,0,,114306
base_dft-final-6,2026-12-21,working tree on 006076b (the flow of 779a509),final on route-7 views (partition clock pins raised),-6.4,-15.6,-1.5,0,0,114306
base_dft-timing-6,2026-12-21,working tree on 006076b (the flow of 779a509),sign-off slack and electrical of final-6 (slack open: four lane inputs' held-word bound at -6.2 ps; electrical passed),-6.2,-14.3,8.3,,,114306
base_dft-final-7,2026-12-21,779a509,final and GDS in the release run (make signoff; final DEF equal to final-6),-6.4,-15.6,-1.5,0,0,114306
lane_quad-signoff-6,2026-12-21,779a509,whole sign-off of route-7 in the release run (FAIL: sdc on the configuration's old lane budgets; slack open),-0.6,-0.6,9.3,,0,19132
lane_quad-signoff-7,2026-12-21,37b2b4c,whole sign-off of route-7 again with the constraints' lane budgets (OPEN: slack alone),-0.6,-0.6,9.3,,0,19132
base_dft-signoff-5,2026-12-21,9602dd9,whole sign-off of final-7 in the release run,-6.2,-14.3,8.3,,0,114306
base_dft-route-8,2026-12-21,working tree on f90b838,routing with each fail-log stub's M4 44 nm wide outside the edge (stopped: 427 router markers at the 92 stubs),,,,0,427,114306
lane_quad-route-8,2026-12-21,9a6ceae,lane ECO of route-7 with the capture branches' fastest flavour (one cell to SLVT) and fill,-0.1,-0.1,6.2,,0,19132
lane_quad-eco-wide,2026-12-21,working tree on 8135f6c,lane ECO of route-8 with a 120 nm M5 rule on the 244 cleared lane nets (stopped: 20650 router violations at the fourth iteration),,,,,,19132
base_dft-final-8,2026-12-21,9a6ceae,final and GDS on the views of lane_quad-route-8,3.3,0.0,-1.4,0,0,114306
base_dft-final-9,2026-12-21,78d9e17,final and GDS with the scan inputs' extra hold in the route stage's repairs,3.3,0.0,-1.4,0,0,114306
lane_quad-signoff-8,2026-12-21,2c5f922,whole sign-off of route-8 (OPEN: slack alone; mutants 100% and control 100%),-0.6,-0.6,9.3,,0,19132
base_dft-signoff-6,2026-12-21,e21de4c,whole sign-off of final-9 beside lane_quad-signoff-8 (OPEN: drc and levels; slack passes),3.5,0.0,13.8,,76,114306
base_dft-levels-1,2026-12-21,e21de4c,sign-off --only levels of final-9 once lane_quad-signoff-8 had ended (OPEN: the partition's run is OPEN),,,,,,114306
handoff-clean-1,2026-12-21,2c5f922,make handoff in a clean checkout with an empty build (every stage's DEF of both levels byte-identical to route-8 and final-9; GDS equal in content),,,,,,
base_dft-power-1,2026-12-21,e21de4c,sign-off --only power and ir of final-9 once lane_quad-signoff-8 had ended (PARTIAL: both pass; 174.8 mW; VDD 1.05% and VSS 1.17% at u_quad1),,,,,,114306
base_dft-signoff-7,2026-12-21,28a655f,whole sign-off of final-9 again after lane_quad-signoff-8 had ended (OPEN: drc and levels; power 174.8 mW with the partitions' own runs; VDD 1.05% and VSS 1.17%),3.5,0.0,13.8,,76,114306
lane_quad-eco-reach12,2026-12-22,working tree on 30f7d05,lane ECO of a copy of route-8 with the cleared span widened by 12 um (sign-off --only slack: +0.046 ps; electrical not run),0.5,0.0,6.2,,0,19132
lane_quad-eco-reach20,2026-12-22,working tree on 30f7d05,lane ECO of a copy of route-8 with the cleared span widened by 20 um (not judged by sign-off),-1.6,,,,0,19132
lane_quad-route-9,2026-12-22,6e2473d,lane ECO with the span widened by 12 um and fill in make signoff (route stage byte-identical to route-10's),0.5,0.0,6.2,,0,19132
base_dft-final-10,2026-12-22,6e2473d,final and GDS on the views of route-9 in make signoff,5.0,0.0,-0.5,0,0,114306
lane_quad-eco-reach16,2026-12-22,working tree on 6e2473d,lane ECO of route-9's route stage with the span widened by 16 um (sign-off --only slack: -1.264 ps at phy_tx[329]),-1.6,-2.1,6.1,,0,19132
lane_quad-signoff-9,2026-12-22,6e2473d,whole sign-off of route-9 in make signoff (FAIL: electrical on one scan input's slew; slack passes but for the pending row),0.0,0.0,9.3,,0,19132
base_dft-signoff-8,2026-12-22,6e2473d,whole sign-off of final-10 in make signoff (stopped after 700 s; slack and electrical had passed),,,,,,114306
lane_quad-eco-slew,2026-12-22,working tree on 6e2473d,lane ECO with the slew step on route-9's route stage (sign-off --only slack and electrical: both pass; final DEF equal to route-10's),0.5,0.0,6.2,,0,19132
lane_quad-route-10,2026-12-22,b3e2862,lane ECO with the slew step and fill in make signoff,0.5,0.0,6.2,,0,19132
base_dft-final-11,2026-12-22,b3e2862,final and GDS on the views of route-10 in make signoff,5.0,0.0,0.7,0,0,114306
lane_quad-signoff-10,2026-12-22,b3e2862,whole sign-off of route-10 in make signoff (PASS),0.0,0.0,9.3,,0,19132
base_dft-signoff-9,2026-12-22,b3e2862,whole sign-off of final-11 in make signoff after the partition's (OPEN: drc alone; 96 markers of M4.W.5 in the windows drawn),5.2,0.0,11.0,,96,114306
base_dft-cts-x,2026-12-22,working tree on b3e2862,clock tree to routing with the partitions' wrck pins two buffers nearer the root (stopped before fill: setup -19.5 ps after the tree and -12.2 ps after routing; not kept),-12.2,,0.9,0,,114306
lane_quad-signoff-11,2026-12-22,a7a2abc,whole sign-off of route-10 rebuilt byte-identical in make signoff (PASS),0.0,0.0,9.3,,0,19132
base_dft-signoff-10,2026-12-22,a7a2abc,whole sign-off of final-11 rebuilt byte-identical in make signoff after the partition's (OPEN: drc alone; 96 markers of M4.W.5),5.2,0.0,11.0,,96,114306
lane_quad-signoff-12,2026-12-22,5aa0d24,whole sign-off of route-10 rebuilt byte-identical on a new machine in make signoff (PASS),0.0,0.0,9.3,,0,19132
base_dft-signoff-11,2026-12-22,5aa0d24,whole sign-off of final-11 rebuilt byte-identical on a new machine in make signoff after the partition's (OPEN: drc alone; 96 markers of M4.W.5),5.2,0.0,11.0,,96,114306
lane_quad-signoff-13,2026-12-22,e8180c7,whole sign-off of route-10 rebuilt byte-identical in make signoff of release 1.3 (PASS),0.0,0.0,9.3,,0,19132
base_dft-signoff-12,2026-12-22,e8180c7,whole sign-off of final-11 rebuilt byte-identical in make signoff of release 1.3 after the partition's (OPEN: drc alone; 96 markers of M4.W.5),5.2,0.0,11.0,,96,114306
base_dft-final-12,2026-12-23,2188d64,final and GDS from the mended spine RTL (configuration WDR capture and the fuse strobes' power-up gate) on the views of route-10 in make handoff,5.0,0.0,-4.5,0,0,114306
lane_quad-signoff-14,2026-12-23,9ac080d,whole sign-off of route-10 rebuilt byte-identical on a new machine from the main checkout with the lock (PASS),0.0,0.0,9.3,,0,19132
lane_quad-signoff-15,2026-12-23,67fc047,whole sign-off of route-10 rebuilt byte-identical in make signoff (PASS),0.0,0.0,9.3,,0,19132
base_dft-signoff-13,2026-12-23,67fc047,whole sign-off of final-12 rebuilt byte-identical in make signoff after the partition's (FAIL: crossings of the power-up synchronizer unlisted; OPEN: drc; 76 markers of M4.W.5),5.2,0.0,6.4,,76,114306
lane_quad-signoff-16,2026-12-23,913d457,whole sign-off of route-10 rebuilt byte-identical in make signoff of release 1.4 (PASS),0.0,0.0,9.3,,0,19132
base_dft-signoff-14,2026-12-23,913d457,whole sign-off of final-12 rebuilt byte-identical in make signoff of release 1.4 after the partition's (OPEN: drc alone; 76 markers of M4.W.5),5.2,0.0,6.4,,76,114306
base_dft-function-1,2026-12-24,f6f72b9,function checks of the sign-off command (lock; design; bench; coverage; mutants) on the bench with the fail log address checks (PASS: 5 of 5; coverage 100/99.8%; mutants 96.7/90.0%),,,,,,
