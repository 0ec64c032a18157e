run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
tile-001,cgra_tile,5547fd3,place,-619.8,-28931.3,1.8,,,3034.7,001-tile-first-synthesis.rst
tile-002,cgra_tile,5547fd3,place,-72.7,-538.1,1.8,,,3354.6,002-tile-adder-mapping.rst
tile-003,cgra_tile,a009fc3,views,28.9,0.0,1.8,,,3243.7,003-tile-reset-budget.rst
tile-004,cgra_tile,a009fc3,views,20.1,0.0,1.8,,,3246.9,004-tile-port-buffers.rst
tile-005,cgra_tile,a009fc3,views,5.9,0.0,1.9,,,3270.6,005-tile-grid-pitch.rst
tile-006,cgra_tile,a009fc3,place,5.9,0.0,1.9,,,3271.0,006-tile-scan-chains.rst
tile-007,cgra_tile,a009fc3,cts,1.5,0.0,3.2,,,3492.2,007-tile-clock-tree.rst
tile-008,cgra_tile,a009fc3,route,-58.5,-150.5,-22.5,0,,3509.5,008-tile-first-route.rst
cluster-001,cgra_cluster,7d93bc8,place,-577.8,-29420.2,,0,,7105.8,009-cluster-first-placement.rst
cluster-002,cgra_cluster,7d93bc8,place,-232.5,-941.0,,0,,7307.1,010-cluster-adder-structure.rst
cluster-003,cgra_cluster,7d93bc8,place,-203.6,-863.4,,0,,7308.1,010-cluster-adder-structure.rst
cluster-004,cgra_cluster,7ccebca,place,-71.9,-323.2,,,,7311.4,011-cluster-registered-handshakes.rst
tile-009,cgra_tile,a009fc3,route,-133.1,,-87.1,0,11818,3509.5,012-tile-route-congestion.rst
cluster-005,cgra_cluster,6f68ce1,place,-39.9,-114.3,,,,7256.1,014-cluster-stall-decision.rst
flat-001,cgra_cluster,7ccebca,flat-estimate,-71.9,-324.8,-66.7,,,,015-cluster-flat-timing.rst
flat-001b,cgra_cluster,7ccebca,flat-estimate-balanced,-213.9,-7079.3,3.3,,,,015-cluster-flat-timing.rst
tile-010,cgra_tile,a009fc3,route,-1.3,,-3.0,0,2201,,013-tile-route-grown-core.rst
tile-013,cgra_tile,a009fc3,route-first-pass,25.7,0.0,-5.7,0,2855,3500.7,016-tile-first-pass.rst
cluster-006,cgra_cluster,7ccebca,scan,-311.5,-1187.3,,,,7312.0,018-cluster-scan-chains.rst
cluster-007,cgra_cluster,7ccebca,cts,-152.3,-787.2,4.4,,,8114.0,019-cluster-clock-trunk.rst
cluster-008,cgra_cluster,7ccebca,global-route,-136.4,,-51.0,0,,8114.0,020-cluster-route-first.rst
tile-014,cgra_tile,4e154be,route-stopped,3.4,0.0,-5.2,0,1581,,023-tile-route-pitch.rst
tile-015,cgra_tile,4e154be,route-stopped,,,,,8804,,023-tile-route-pitch.rst
cluster-009,cgra_cluster,4e154be,place,-5.3,-15.3,,,,7258.9,022-cluster-rebuild.rst
cluster-010,cgra_cluster,5de61f1,cts,-121.6,-696.1,-1.0,,,,022-cluster-rebuild.rst
cluster-010,cgra_cluster,5de61f1,global-route,-106.8,,-55.3,0,,,022-cluster-rebuild.rst
cluster-009-skew-3,cgra_cluster,a2d4a6c,cts,-81.7,-289.2,3.7,,,,021-cluster-register-skew.rst
cluster-010,cgra_cluster,4df6915,route-first-iteration,,,,0,56705,,022-cluster-rebuild.rst
tile-016,cgra_tile,4e154be,route-running,3.4,0.0,-5.2,0,23,,023-tile-route-pitch.rst
cluster-011,cgra_cluster,8d11aa7,place,-25.6,-367.8,,,,7325.9,024-cluster-strips.rst
cluster-011,cgra_cluster,8d11aa7,cts,-179.5,-1293.0,0.1,,,,024-cluster-strips.rst
cluster-011,cgra_cluster,2909d3e,global-route,-166.5,,-146.4,0,,,024-cluster-strips.rst
cluster-011,cgra_cluster,2909d3e,route-first-pass-2-iterations,,,,0,11717,,024-cluster-strips.rst
tile-017,cgra_tile,ac0c614,route,16.9,0.0,-2.2,0,0,,025-tile-route-capped.rst
cluster-012,cgra_cluster,748e7b4,cts,-147.2,-869.3,0.1,,,,024-cluster-strips.rst
tile-018,cgra_tile,3674275,eco-failed,16.9,0.0,-2.2,0,23,,026-tile-signoff-pass.rst
tile-019,cgra_tile,7b1d5f4,signoff-pass,21.3,0.0,1.3,0,0,3505.8,026-tile-signoff-pass.rst
cluster-013,cgra_cluster,08dd82d,cts,-152.2,-1006.0,5.0,,,,027-cluster-padding.rst
cluster-013,cgra_cluster,08dd82d,global-route,-121.7,,-102.6,0,,,027-cluster-padding.rst
flat-002,flat,4527135,flat-estimate,-84.2,-12643.1,-169.8,,,,028-flat-final-tile.rst
cluster-013,cgra_cluster,08dd82d,route-first-pass-3-iterations,,,,0,10421,,027-cluster-padding.rst
cluster-014,cgra_cluster,ee89146,cts,-155.0,-1038.5,4.8,,,,027-cluster-padding.rst
cluster-015,cgra_cluster,a01ce1b,place,-315.4,-364.9,,,,,029-cluster-wide-strip.rst
cluster-016,cgra_cluster,a01ce1b,place,-35.7,-316.0,,,,,029-cluster-wide-strip.rst
cluster-015,cgra_cluster,a01ce1b,cts,-77.7,-210.8,4.8,,,,029-cluster-wide-strip.rst
cluster-016,cgra_cluster,a01ce1b,cts,-115.9,-271.7,4.9,,,,029-cluster-wide-strip.rst
cluster-015,cgra_cluster,cdcc97b,global-route,-68.7,,-37.3,0,,,029-cluster-wide-strip.rst
cluster-015,cgra_cluster,cdcc97b,route-extracted,-116.6,-5279.7,-54.0,,0,,029-cluster-wide-strip.rst
cluster-015,cgra_cluster,19f8582,eco-incremental-route,,,,,438,,029-cluster-wide-strip.rst
cluster-017,cgra_cluster,5e0e201,place,-391.6,-571.0,,,,,031-cluster-clock-route-rework.rst
cluster-017,cgra_cluster,5e0e201,cts,-276.0,-449.2,4.7,,,,031-cluster-clock-route-rework.rst
cluster-017,cgra_cluster,7bf23e3,global-route-repaired,-206.0,-219.7,14.4,0,,,031-cluster-clock-route-rework.rst
cluster-017,cgra_cluster,7bf23e3,route-extracted,-51.4,-729.5,-48.6,,0,8241.0,031-cluster-clock-route-rework.rst
tile-020,cgra_tile,4fb8cc2,signoff,21.3,0.0,1.3,,0,3505.8,032-cluster-final-tile-eco.rst
cluster-018,cgra_cluster,321fb33,cts,-267.2,,4.7,,,,032-cluster-final-tile-eco.rst
cluster-018,cgra_cluster,321fb33,global-route-repaired,-174.0,-467.6,2.0,0,,,032-cluster-final-tile-eco.rst
cluster-018,cgra_cluster,7701609,route-extracted,-82.2,-764.1,-60.2,,0,,032-cluster-final-tile-eco.rst
cluster-019,cgra_cluster,c2751d7,place,-315.4,,,,,,032-cluster-final-tile-eco.rst
cluster-019,cgra_cluster,c2751d7,cts,-85.1,,4.7,,,,032-cluster-final-tile-eco.rst
cluster-019,cgra_cluster,c2751d7,global-route-repaired,-19.4,,14.1,0,,,032-cluster-final-tile-eco.rst
cluster-019,cgra_cluster,c2751d7,route-extracted,-25.6,-300.1,-45.3,,0,,032-cluster-final-tile-eco.rst
cluster-019,cgra_cluster,c2751d7,eco-extracted,10.0,0.0,-8.5,,0,8469.2,032-cluster-final-tile-eco.rst
cluster-019,cgra_cluster,c2751d7,signoff,10.0,0.0,-8.5,,48,8469.2,032-cluster-final-tile-eco.rst
cluster-020,cgra_cluster,3a6088c,cts,-85.1,-269.1,4.7,,,,033-cluster-trunk-width-grid.rst
cluster-020,cgra_cluster,3a6088c,global-route-repaired,-54.8,,10.8,0,,,033-cluster-trunk-width-grid.rst
cluster-020,cgra_cluster,3a6088c,route-extracted,-45.7,-1171.3,-56.7,,0,,033-cluster-trunk-width-grid.rst
cluster-020,cgra_cluster,3a6088c,eco-extracted,4.2,0.0,8.8,,0,,033-cluster-trunk-width-grid.rst
cluster-020,cgra_cluster,3a6088c,final,7.2,0.0,8.8,,0,8567.3,033-cluster-trunk-width-grid.rst
cluster-020,cgra_cluster,3a6088c,signoff,7.2,0.0,8.8,,0,8567.3,033-cluster-trunk-width-grid.rst
tile-021,cgra_tile,552e22b,eco-extracted,17.7,0.0,5.0,,0,,034-tile-clock-entry-cluster-size-eco.rst
tile-021,cgra_tile,552e22b,signoff-pass,20.9,0.0,3.9,,0,3506.3,034-tile-clock-entry-cluster-size-eco.rst
cluster-021,cgra_cluster,552e22b,cts,-93.7,,3.8,,,,034-tile-clock-entry-cluster-size-eco.rst
cluster-021,cgra_cluster,552e22b,global-route-repaired,-85.7,-92.4,14.6,0,,,034-tile-clock-entry-cluster-size-eco.rst
cluster-021,cgra_cluster,552e22b,route-extracted,-61.2,-797.3,-42.5,,0,,034-tile-clock-entry-cluster-size-eco.rst
cluster-021,cgra_cluster,552e22b,eco-hold-extracted,-12.6,-12.6,3.5,,0,,034-tile-clock-entry-cluster-size-eco.rst
cluster-021,cgra_cluster,552e22b,signoff-presize,-12.6,-12.6,3.5,,0,8574.5,034-tile-clock-entry-cluster-size-eco.rst
cluster-021,cgra_cluster,6082857,eco-size-extracted,14.6,0.0,3.5,,0,,034-tile-clock-entry-cluster-size-eco.rst
cluster-021,cgra_cluster,6082857,signoff-slack-electrical,14.6,0.0,1.6,,,,034-tile-clock-entry-cluster-size-eco.rst
cluster-022,cgra_cluster,e3e4323,eco-size-extracted,13.6,0.0,3.8,,0,,035-cluster-wire-splits-tile-pin-hold.rst
cluster-022,cgra_cluster,e3e4323,signoff-open,13.6,0.0,3.8,,0,8578.6,035-cluster-wire-splits-tile-pin-hold.rst
tile-022,cgra_tile,35edf3d,signoff-pass,20.9,0.0,3.9,,0,3506.3,036-make-signoff-one-command.rst
cluster-023,cgra_cluster,35edf3d,global-route-repaired,-85.7,-92.4,14.6,0,,,036-make-signoff-one-command.rst
cluster-023,cgra_cluster,35edf3d,eco-size-extracted,13.6,0.0,3.8,,0,,036-make-signoff-one-command.rst
cluster-023,cgra_cluster,35edf3d,signoff-open,13.6,0.0,3.8,,0,8578.6,036-make-signoff-one-command.rst
tile-023,cgra_tile,7063e67,signoff-pass,20.9,0.0,3.9,,0,3506.3,037-reset-gating-bump-array-handoff.rst
cluster-024,cgra_cluster,7063e67,place,-76.2,-363.5,,,,,037-reset-gating-bump-array-handoff.rst
cluster-024,cgra_cluster,7063e67,cts,-438.6,-722.5,4.8,,,,037-reset-gating-bump-array-handoff.rst
cluster-024,cgra_cluster,6e2974a,global-route-repaired,-34.7,,12.4,0,,,037-reset-gating-bump-array-handoff.rst
cluster-024,cgra_cluster,6e2974a,route-extracted,-68.9,-8214.5,-54.4,,0,,037-reset-gating-bump-array-handoff.rst
cluster-024,cgra_cluster,6e2974a,eco-swaps,-37.6,-1775.6,-53.4,,,,037-reset-gating-bump-array-handoff.rst
cluster-024,cgra_cluster,6e2974a,eco-extracted,-0.0,0.0,0.3,,,,037-reset-gating-bump-array-handoff.rst
cluster-024,cgra_cluster,6e2974a,final,14.9,0.0,6.2,,0,,037-reset-gating-bump-array-handoff.rst
cluster-024,cgra_cluster,6e2974a,signoff-fail,14.9,0.0,4.8,,0,8658.0,038-tlast-clock-repairs-cluster-025.rst
cluster-025,cgra_cluster,ada4296,placement,-108.5,-323.9,,,,,038-tlast-clock-repairs-cluster-025.rst
cluster-025,cgra_cluster,ada4296,cts,-441.8,-810.9,4.1,,,,038-tlast-clock-repairs-cluster-025.rst
cluster-025,cgra_cluster,ada4296,global-route-repaired,-36.4,,-11.1,0,,,038-tlast-clock-repairs-cluster-025.rst
cluster-025,cgra_cluster,ada4296,route-extracted,-51.2,-1481.6,-45.6,,0,,038-tlast-clock-repairs-cluster-025.rst
cluster-025,cgra_cluster,ada4296,eco-extracted,-22.2,-22.2,2.3,,,,038-tlast-clock-repairs-cluster-025.rst
cluster-025,cgra_cluster,a223262,eco-size-extracted,-5.9,-5.9,-11.5,,0,,038-tlast-clock-repairs-cluster-025.rst
cluster-025,cgra_cluster,dbafbd9,eco-clock-extracted,-7.3,-7.6,3.6,,0,,038-tlast-clock-repairs-cluster-025.rst
cluster-026,cgra_cluster,fb86faa,cts,-428.6,-735.4,4.5,,,,039-port-balance-trunk-m6-cluster-026.rst
cluster-026,cgra_cluster,3a5a3f0,global-route-repaired,-26.6,,14.8,0,,,039-port-balance-trunk-m6-cluster-026.rst
cluster-026,cgra_cluster,3a5a3f0,route-extracted,-54.3,-3481.2,-34.8,,0,,039-port-balance-trunk-m6-cluster-026.rst
cluster-026,cgra_cluster,3a5a3f0,eco-extracted,-38.1,-659.9,0.8,,,,039-port-balance-trunk-m6-cluster-026.rst
cluster-026,cgra_cluster,fdaa5c4,eco-size-extracted,-9.0,-10.5,-1.8,,0,,039-port-balance-trunk-m6-cluster-026.rst
cluster-026,cgra_cluster,fd31097,eco-clock-extracted,-6.3,-8.2,9.4,,0,,039-port-balance-trunk-m6-cluster-026.rst
cluster-026,cgra_cluster,1d13e42,eco-swap-extracted,-6.3,-6.7,9.4,,,,039-port-balance-trunk-m6-cluster-026.rst
cluster-026,cgra_cluster,1d13e42,signoff-fail,-11.4,-11.4,-16.2,,0,8729.2,039-port-balance-trunk-m6-cluster-026.rst
tile-024,cgra_tile,e683cb2,signoff-pass,20.9,0.0,3.9,,0,3506.3,040-full-rebuild-cluster-027.rst
cluster-027,cgra_cluster,e683cb2,placement,-108.5,-323.9,,,,,040-full-rebuild-cluster-027.rst
cluster-027,cgra_cluster,e683cb2,cts,-428.6,-735.4,4.5,,,,040-full-rebuild-cluster-027.rst
cluster-027,cgra_cluster,e683cb2,global-route-repaired,-26.6,,14.8,0,,,040-full-rebuild-cluster-027.rst
cluster-027,cgra_cluster,e683cb2,route-extracted,-54.3,-1603.5,-45.4,,0,,040-full-rebuild-cluster-027.rst
cluster-027,cgra_cluster,e683cb2,eco-extracted,-16.9,-159.1,0.3,,,,040-full-rebuild-cluster-027.rst
cluster-027,cgra_cluster,e683cb2,eco-size-extracted,-5.1,-7.1,-25.4,,0,,040-full-rebuild-cluster-027.rst
cluster-027,cgra_cluster,a5dec6e,eco-clock-extracted,-1.2,-1.3,9.3,,0,,040-full-rebuild-cluster-027.rst
cluster-027,cgra_cluster,a5dec6e,eco-swap-extracted,0.0,0.0,9.3,,,,040-full-rebuild-cluster-027.rst
cluster-027,cgra_cluster,a5dec6e,final,0.0,0.0,9.3,,0,8736.2,040-full-rebuild-cluster-027.rst
tile-025,cgra_tile,8e19b6f,signoff-pass,20.9,0.0,3.9,,0,3506.3,041-trunk-readings-cluster-028.rst
cluster-028,cgra_cluster,8e19b6f,placement,-108.5,-323.9,,,,,041-trunk-readings-cluster-028.rst
cluster-028,cgra_cluster,8e19b6f,cts,-428.6,-735.4,4.5,,,,041-trunk-readings-cluster-028.rst
cluster-028,cgra_cluster,8e19b6f,global-route-repaired,-26.6,,14.8,0,,,041-trunk-readings-cluster-028.rst
cluster-028,cgra_cluster,8e19b6f,route-extracted,-54.3,-1608.9,-45.4,,0,,041-trunk-readings-cluster-028.rst
cluster-028,cgra_cluster,8e19b6f,eco-extracted,-27.0,-326.0,-28.5,,0,,041-trunk-readings-cluster-028.rst
cluster-028,cgra_cluster,8e19b6f,eco-hold-extracted,-27.0,-326.0,-23.6,,0,,041-trunk-readings-cluster-028.rst
cluster-028,cgra_cluster,8e19b6f,eco-size-extracted,-6.3,-19.2,-20.6,,0,,041-trunk-readings-cluster-028.rst
