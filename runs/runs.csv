run,level,commit,stage,lanes,cells,area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,record
synth-lanes4,wge_tile,rtl 23:14 snapshot,synthesis,4,32551,4259.9,,,,,,,runs/synthesis-trial.rst
synth-lanes3,wge_tile,rtl 23:14 snapshot,synthesis,3,26157,3447.5,,,,,,,runs/synthesis-trial.rst
tile-place-1,wge_tile,rtl 22:36 snapshot,global placement,4,34437,,57.0,18.5,0,,,,runs/tile-place.rst
tile-place-2,wge_tile,rtl 22:50 snapshot,global placement,4,34521,,57.4,20.7,0,,0,,runs/tile-place.rst
tile-place-3,wge_tile,rtl 23:14 snapshot,global placement,4,32990,,55.3,25.2,0,-8.2 (FF ideal clocks),0,,runs/tile-place.rst
tile-place-4,wge_tile,rtl 23:14 snapshot,global placement,4,32989,,57.4,19.7,0,-11.3 (FF ideal clocks),0,,runs/tile-place.rst
tile-place-5,wge_tile,rtl 23:54 snapshot,global placement,4,32989,,57.4,19.7,0,-11.3 (FF ideal clocks),0,,runs/tile-place.rst
tile-place-6,wge_tile,b08fabc,global placement,4,32850,,57.2,130.3,0,,,,runs/tile-place.rst
top-synth-1,wge,rtl before the shared walker,synthesis,4,42934,5374,,,,,,,runs/top-place.rst
top-synth-2,wge,2615640,synthesis,4,36093,4685,,,,,,,runs/top-place.rst
top-place,wge,2615640,global placement,4,,,51.4,-25.2,-44.7,26.7 (ideal clocks),0,,runs/top-place.rst
tile-route-1,wge_tile,d84edb0 with the clock tree hook,global route (stopped),4,34944,4963,60.3,-148.5 (scan_en budget),-427847,+6.0 after 4910 hold buffers,0,,runs/tile-route-1.rst
top-place-2,wge,f77201f,global placement,4,36054,,49.5 (region),-49.0,-49.0,,,,runs/top-place.rst
tile-route-2,wge_tile,8e59125,GDS and whole sign-off (PASS),4,35760,5083.8,57.1,+46.5,0,+0.3,0,0 (13899 stock markers),runs/tile-route-2.rst
top-route-1,wge,4f9edc4,global route; detailed route stopped twice (out of memory; by hand),4,45704,6060.0,54.4 (region),+6.1 (flow estimate),0,-3.4 (flow estimate),0,,runs/top-route-1.rst
tile-route-3,wge_tile,dd88d7a,GDS and whole sign-off (PASS),4,35217,5046.6,56.7,+52.8,0,+2.6,0,0 (13554 stock markers),runs/tile-route-3.rst
top-route-2,wge,b66d8c4,GDS and whole sign-off (FAIL: structure; macros; routing; ir; lvs; slack; electrical),4,43993,5948.1,53.9 (region),+11.2,0,-19.5 (318 endpoints),0,3 router violations; DRC 0 (99184 stock markers in 224 windows),runs/top-route-2.rst
eco-trial-1,wge_tile,uncommitted script,ECO trial on the routed tile (stopped: 687059 router violations in its first pass),4,35217,,,,,,,,runs/top-route-2.rst
ir-study-1,wge,uncommitted grid variants on top-route-2,static IR only (signoff --only ir): best 1.84 % VSS / 1.62 % VDD with interleaved bumps and M8/M9 at 10.8/10.88 um,4,,,,,,,,,runs/ir-study-1.rst
eco-trial-2,wge_tile,uncommitted script,ECO trial on the routed tile: 3 hold buffers by insert_buffer; the router took every net with guides up again (full track assignment) and with the unchanged nets' guides cleared stood at 709521 violations at 60 % of its first pass (stopped),4,35220,,,,,,,,runs/top-route-3.rst
top-route-3,wge,102b10e (ECO and sign-off 86d7779),GDS with a threshold ECO and whole sign-off (OPEN: slack),4,42835,5859.5,53.5 (region),-2.4 (port path),-2.4,-0.67 (2 endpoints),0,0 router violations; DRC 0 (128429 stock markers in 224 windows),runs/top-route-3.rst
top-route-4-eco-1,wge,4ff89d5,threshold ECO with the constraints read before the parasitics; whole sign-off stopped after slack (OPEN: hold -0.75 ps on opret_data[96] at FF),4,43495,5906.1,53.7 (region),met,0,-0.75 (1 endpoint),0,not run,runs/top-route-4.rst
top-route-4-eco-2,wge,97fc097,threshold ECO with the parasitics read first and whole sign-off (FAIL: drc),4,43495,5906.1,53.7 (region),+8.1,0,+1.3,0,0 router violations; DRC 2 (M6.W.3) in 224 windows,runs/top-route-4.rst
top-route-4-patch,wge,254ec49,trunk-piece patch ECO and whole sign-off (stopped: routing 2 M6 spacing faults at the patch),4,43495,,,,,,0,2 M6 spacing (router rules),runs/top-route-4.rst
top-route-4,wge,102b10e placement; 4ff89d5 clock tree to GDS; ECO 97fc097; sign-off b778f32,GDS with a threshold ECO and whole sign-off (OPEN: drc),4,43495,5906.1,53.7 (region),+8.1,0,+1.3,0,0 router violations; DRC 2 (M6.W.3) in 224 windows (128928 stock markers),runs/top-route-4.rst
scan-enable-timing,wge and wge_tile,1767529 on the databases of top-route-4 and tile-route-3,timing checks only with scan_en timed in shift (top FAIL: hold in shift; tile pass),4,43495,,,+8.1,0,-32.7 (53 endpoints at SS; tile +2.6),,,runs/scan-enable-timing.rst
rebuild-by-content,wge_tile,c6cae03,global placement at 4 threads; build rules only: a touched input reran nothing and a changed one only its stage and those whose inputs changed (no figures taken),4,,,,,,,,,runs/rebuild-by-content.rst
top-route-5,wge,f14e91b placement; 39c03b1 clock tree to GDS,GDS with a threshold ECO and whole sign-off (FAIL: electrical and clocks; slack on a stale pending row),4,,,53.9 (region),+0.7 (ECO's reading),,+1.4 (ECO's reading),0,0 router violations; DRC deck not read (machine replaced),runs/top-route-5.rst
top-route-6,wge,7dbf82b clock tree and global route on top-route-5's placement,stopped in detailed route by the machine's replacement,4,,,,,,,0,,runs/top-route-6-7.rst
top-route-7,wge,59c9b31 clock tree on top-route-5's placement,stopped in the clock tree by the machine's replacement,4,,,,,,,,,runs/top-route-6-7.rst
tile-route-4,wge_tile,ccc46e2 (make signoff THREADS=12 from an empty build),GDS and whole sign-off (PASS),4,35217,5046.6,56.7,+52.8,0,+2.6,0,0 router violations; DRC 0 judged in 36 windows (13554 stock markers),runs/tile-route-4.rst
top-route-8,wge,ccc46e2 (make signoff THREADS=12 from an empty build; sign-off and checks by their own commands),GDS with a threshold ECO and whole sign-off (PASS),4,43132,5881.9,53.6 (region),+10.6,0,+0.6,0,0 router violations; DRC 0 judged in 224 windows (127487 stock markers),runs/top-route-8.rst
release-1.0 (tile),wge_tile,3442a11 (make signoff THREADS=12 from an empty build; release 1.0),GDS and whole sign-off (PASS; --release PASS),4,35217,5046.6,56.7,+52.8,0,+2.6,0,0 router violations; DRC 0 judged in 36 windows (13554 stock markers),runs/release-1.0.rst
release-1.0 (top),wge,3442a11 (make signoff THREADS=12 from an empty build; release 1.0),GDS with a threshold ECO and whole sign-off (PASS),4,43132,5881.9,53.6 (region),+10.6,0,+0.6,0,0 router violations; DRC 0 judged in 224 windows (127487 stock markers),runs/release-1.0.rst
top-eco-hold-1,wge,8e613cf on release-1.0's ECO database,hold-buffer ECO with incremental routing; sign-off timing and electrical only,4,43370,,,+10.6,0,+5.5,,0 router violations,runs/top-eco-hold-1.rst
release-1.0 rebuild (top --release),wge,3442a11 (make top-eco THREADS=12 from an empty build; tile sign-off; then signoff --release),GDS with a threshold ECO and --release sign-off (first try FAIL on levels and record without the tile's run; second PASS),4,43132,5881.9,53.6 (region),+10.6,0,+0.6,0,0 router violations; DRC 0 judged in 224 windows (127487 stock markers),runs/release-1.0.rst
port-paths-1,wge,release-1.0 rebuild (3442a11) with make port-paths from main,port paths on global routes against sign-off's extraction of the routed database before the ECO,4,,,,,,,,,runs/port-paths-1.rst
top-eco-hold-2,wge,release-1.0 rebuild (3442a11) with make top-eco-hold from main (d8078fa),hold-buffer ECO reading sign-off's SPEF; whole sign-off (29 passed; record has no row for the experiment's name),4,43370,5899.3,53.6 (region),+10.6,0,+5.5,,0 router violations; DRC 0 judged in 224 windows,runs/top-eco-hold-2.rst
top-eco-hold-3,wge,release-1.0 rebuild (3442a11) with make top-eco-hold from main (d8078fa),second hold-buffer round on top-eco-hold-2; whole sign-off (29 passed; record has no row for the experiment's name),4,43372,5899.4,53.6 (region),+10.6,0,+8.0,,0 router violations; DRC 0 judged in 224 windows,runs/top-eco-hold-2.rst
tile-eco-hold-1,wge_tile,release-1.0 rebuild (3442a11) with make tile-eco-hold from main,hold-buffer round on the routed tile; whole sign-off (27 passed; record has no row for the experiment's name); flat timing with top-eco-hold-3 passes (hold +8.0 ps at FF),4,35283,5051.4,56.8,+55.1,0,+7.9,,0 router violations; DRC 0 judged in 36 windows,runs/tile-eco-hold-1.rst
release-main (top --release),wge,2e5944d on the release-1.0 rebuild's databases,--release sign-off with the formats case that carries signed infinities (PASS; mutants 29 of 30),4,43132,5881.9,53.6 (region),+10.6,0,+0.6,0,0 router violations; DRC 0 judged in 224 windows,runs/bench-mutants.rst
release-1.1 first run (tile),wge_tile,94d6d08 (make signoff THREADS=12 SIGNOFF_FLAGS=--release from an empty build),GDS with a hold round after routing; --release sign-off PASS (28 passed),4,35283,5051.4,56.8,+55.1,0,+7.9,0,0 router violations; DRC 0 judged in 36 windows (13556 stock markers),runs/release-1.1.rst
release-1.1 first run (top),wge,94d6d08 (the same run),GDS with a threshold ECO and two hold rounds; --release sign-off FAIL on slack (axil_rvalid -12.1 ps at SS) and record,4,,5922.4,,-12.1,,+5.0,0,0 router violations; DRC 0 judged in 224 windows (127857 stock markers),runs/release-1.1.rst
setup-eco-test,wge,eco_setup.tcl of b33bc89 on a copy of the first run's ECO database (three threads),setup repair on the routed top (one buffer; router 61 then 0 violations),4,,,,+18.1,,,,0 router violations,runs/release-1.1.rst
port-paths-2,wge,release-1.0 rebuild and release 1.1 with make rc-compare and port_paths.tcl from main (8f4ab78),global-route estimate against the routed extraction net by net; layer values fitted; port paths on fitted values (480 of 939 within 5 ps in setup against 359),4,,,,,,,,,runs/port-paths-2.rst
top-calib-1,wge,main 8f4ab78 on release 1.1's first-run clock tree with LAYER_PARASITICS_FILE=wire_rc_calibrated.tcl (three threads),global route with its repairs and detailed route on fitted layer values (before the ECO; 495 of 939 ports within 5 ps in setup against 176),4,,,,-13.5,,-5.7,,0 router violations,runs/port-paths-2.rst
release-1.1 (tile),wge_tile,b33bc89 (second make signoff THREADS=12 SIGNOFF_FLAGS=--record in the first run's build; tile stages not redone),GDS with a hold round after routing; sign-off PASS (27 passed; record written),4,35283,5051.4,56.8,+55.1,0,+7.9,0,0 router violations; DRC 0 judged in 36 windows (13556 stock markers),runs/release-1.1.rst
release-1.1 (top),wge,b33bc89 (the same run; top redone from its placement repair),GDS with a threshold ECO; setup repair and two hold rounds; sign-off PASS (29 passed; record written); flat timing passes (hold +5.0 ps at FF),4,43583,5922.6,53.8 (region),+17.7,0,+5.0,0,0 router violations; DRC 0 judged in 224 windows (127855 stock markers),runs/release-1.1.rst
release-1.1 --release (tile and top),both,b33bc89 databases of release-1.1 after its --record run,--release sign-off of each level (wge_tile PASS 28 passed; wge PASS 30 passed),4,,,,,,,,,runs/release-1.1.rst
mend-1,wge,main e8c7ef2 eco_hold.tcl with eco_hold_mend.tcl on release 1.1's second hold-round input (three threads),hold round with a buffer ahead of each endpoint below 8 ps (4 buffers; router 0),4,,,,+17.7,,+8.0,,0 router violations,runs/release-1.2.rst
release-1.2-1,wge_tile,e8c7ef2 (make signoff THREADS=12 SIGNOFF_FLAGS=--record),stopped in the tile's hold round (DRT-1231 on an untouched net),4,,,,,,,,,runs/release-1.2.rst
release-1.2-2,wge_tile,c40d541 (same build),round retry failed on an escaped pin name,4,,,,,,,,,runs/release-1.2.rst
release-1.2-3,wge_tile,1fb9129 (same build),retry in the same session left 289 router violations; stopped by hand,4,,,,,,,,289 router violations,runs/release-1.2.rst
release-1.2-4,wge,ce67cc0 (same build),tile round retried in a new session (0 violations); top to its threshold ECO (setup -12.8 ps; 46 pins over the slew limit at SS); stopped,4,,,,-12.8,,-0.5,,,runs/release-1.2.rst
release-1.2-5,wge,e786652 (same build),setup stage's slew buffering failed on an escaped instance name,4,,,,,,,,,runs/release-1.2.rst
release-1.2-6,wge,a1d2beb (same build),ended with the session; build folder lost,4,,,,,,,,,runs/release-1.2.rst
release-1.2-7,wge_tile,a1d2beb (empty build folder),stopped by hand in the tile's detailed routing: five port buffers at 9.0 to 9.7 um after placement,4,,,,,,,,,runs/release-1.2.rst
release-1.2-8 (tile),wge_tile,c223d84 (build of release-1.2-7 carried on),GDS with a hold round; sign-off FAIL (electrical: 12 pins over the slew limit at SS; 26 passed),4,,5104.2,,+23.1,,+6.0,,0 router violations,runs/release-1.2.rst
release-1.2-8 (top),wge,c223d84 (the same run),GDS with threshold ECO; setup repair and two hold rounds; flow final report setup -16.6 ps (axil_rvalid); sign-off not run,4,,,,-16.6,,,,0 router violations,runs/release-1.2.rst
release-1.2-9,wge_tile,2dbbba4 (the same build),tile setup and slew stage (6 nets buffered); stopped by the end of the session,4,,,,,,,,,runs/release-1.2.rst
release-1.2-10,wge_tile,c6d8dc5 (empty build folder; new machine),stopped by hand in the tile's detailed routing: 469 port buffers moved up to 12.7 um from their pins by the legalisations after the hold repairs,4,,,,,,,,,runs/release-1.2.rst
release-1.2-11,wge_tile,5627d05 (build of release-1.2-10 carried on),tile setup stage stopped on DRT-1231 (no retry in that stage yet),4,,,,,,,,,runs/release-1.2.rst
release-1.2-12 (tile),wge_tile,42e8fd6 (the same build),GDS with setup stage and hold round; sign-off FAIL (electrical: 28 to 35 pins of one 81-load net over the slew limit; 26 passed),4,,5110,,+33.3,,+7.2,,0 router violations,runs/release-1.2.rst
release-1.2-12 (top),wge,42e8fd6 (the same run),global route (repair's estimate setup +13.0 ps and hold +5.2 ps; GRT-0273 on two clock nets); stopped in detailed routing,4,,,,+13.0,0,+5.2,0,,runs/release-1.2.rst
release-1.2-13,wge_tile,5dc2404 (run 12's tile stages copied to a second build folder),tile setup stage with the load split (8 buffers; 0 pins over the slew limit); hold round ended with the session,4,,,,+30.7,,,,0 router violations,runs/release-1.2.rst
trunk-1,wge,caa935c's first form on run 12's placement (four to six threads),clock tree and global route: roots moved; GRT-0273 on three trunk nets,4,,,,,,,0,,runs/release-1.2.rst
trunk-2,wge,the same and the control clock's buffers 3 um east,clock tree and global route: GRT-0273 on clk_root4304,4,,,,,,,0,,runs/release-1.2.rst
trunk-3,wge,caa935c (lanes) on run 12's placement,clock tree and global route: GRT-0273 on clk_root4304,4,,,,,,,0,,runs/release-1.2.rst
trunk-4,wge,caa935c and the rule on M1 to M3 (not committed),clock tree and global route: GRT-0273 on clk_root4304,4,,,,,,,0,,runs/release-1.2.rst
release-1.2-14 (tile),wge_tile,c94ec09 (run 13's build carried on),hold round and sign-off: SIGNOFF PASS (27 checks),4,36107,5111.7,57.4,+31.8,0,+7.4,,0 router violations,runs/release-1.2.rst
release-1.2-14 (top),wge,c94ec09 and caa935c (route stages); setup stage by hand with f835c3f,routed with two hold rounds; sign-off PASS (29 checks); flat timing met (setup +30.5 ps; hold +6.1 ps),4,43297,5888.1,53.6,+33.2,0,+8.0,0,0 router violations,runs/release-1.2.rst
trunk-5,wge,keep-outs at fixed sites on run 12's placement (not committed),clock tree: stopped on DPL-0033 (trunk buffers and end caps not in rows),4,,,,,,,,,runs/release-1.2.rst
trunk-6,wge,keep-outs round legalised trunk buffers on run 12's placement (not committed),clock tree and global route: GRT-0273 on clk_root4304 with no cell within 1 um of its repeater,4,,,,,,,0,,runs/release-1.2.rst
trunk-7,wge,6f9541c on run 12's placement,clock tree and global route: no rule dropped; repair's estimate setup +11.7 ps and hold +6.0 ps,4,,,,+11.7,0,+6.0,0,,runs/release-1.2.rst
release-1.2-15 (tile),wge_tile,ff2fded (fresh clone and empty build; twelve threads),whole build and sign-off: SIGNOFF PASS (27 checks); every file the same as run 14's,4,36107,5111.7,57.4,+31.8,0,+7.4,,0 router violations,runs/release-1.2.rst
release-1.2-15 (top),wge,ff2fded then 6f9541c from the clock tree on (the same clone and build),whole build and sign-off: SIGNOFF PASS (29 checks); clock rules kept; flat timing met in all four rows (hold +2.6 ps),4,43716,5919.5,53.7,+29.4,0,+7.9,0,0 router violations,runs/release-1.2.rst
release-1.3-1 (tile),wge_tile,2c2b6f0 (fresh clone and empty build; twelve threads),whole build and sign-off: SIGNOFF PASS (27 checks); the figures of run release-1.2-15,4,36107,5111.7,57.4,+31.8,0,+7.4,,0 router violations,runs/release-1.3.rst
release-1.3-1 (top),wge,355cfe3 (the same clone and build),clock tree step stopped: DPL-0033 on a locked port buffer that the repair had resized,4,,,,,,,,,runs/release-1.3.rst
release-1.3-2 (top),wge,084ae4e from the clock tree on,whole layout; sign-off FAIL on clocks (leaf slew 63.3 ps at TT against 60 ps); stopped during DRC,4,43492,5917.2,53.7,+8.9,0,+8.0,0,0 router violations,runs/release-1.3.rst
release-1.3-3 (top),wge,a9f1029 from the last hold round on,leaf buffers moved in the last round; sign-off FAIL on hold (-0.3 ps at FF); stopped during DRC,4,,,,+8.9,0,-0.3,0,0 router violations,runs/release-1.3.rst
release-1.3-4 (top),wge,80e0026 from the first hold round on (the same clone and build),both hold rounds again and sign-off: SIGNOFF PASS (29 checks); flat timing met in all four rows (setup +8.8 ps; hold +7.4 ps),4,43512,5918.6,53.7,+8.8,0,+8.0,0,0 router violations,runs/release-1.3.rst
