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
