run,date,commit,stage reached,WNS,TNS,hold,overflow,DRC count,area
r1,2026-12-21,none (RTL before the first commit),global route,-25.7 ps,-68.3 ps,not run,0,not run,18921 um2
r2,2026-12-21,6b95c23 (flow uncommitted),global route,-18.0 ps,-88.0 ps,not run,0,not run,18937 um2
gpl-plain,2026-12-21,6b95c23 (flow uncommitted),legal placement,-280.8 ps,-1957.8 ps,not run,not run,not run,not recorded
gpl-one-reweight,2026-12-21,6b95c23 (flow uncommitted),legal placement,-65.6 ps,-368.1 ps,not run,not run,not run,not recorded
r3,2026-12-21,6b95c23 (flow uncommitted),global route,-7.8 ps,-21.8 ps,not run,0,not run,18984 um2
r4,2026-12-21,6b95c23 (flow uncommitted),global route,-7.8 ps,-21.8 ps,not run,0,not run,18984 um2
r5,2026-12-21,e876e20 (flow uncommitted),global route,-42.8 ps,-191.5 ps,not run,0,not run,19042 um2
r6,2026-12-21,11b4d77,global route,-42.8 ps,-191.5 ps,not run,0,not run,19042 um2
n1,2026-12-21,e710400,netlist checks on global placement,not timed,not timed,not run,not run,not run,not recorded
cts-first,2026-12-21,6b95c23 (flow uncommitted),clock tree,-447.5 ps,-447.5 ps,+2.9 ps,not run,not run,19903 um2
cts-balanced,2026-12-21,6b95c23 (flow uncommitted),clock tree,+16.9 ps,0.0 ps,+2.6 ps,not run,not run,19406 um2
grt-rule-all,2026-12-21,6b95c23 (flow uncommitted),global route,not reached,not reached,not reached,23,not run,not reached
grt-rule-trunk,2026-12-21,6b95c23 (flow uncommitted),global route with repair,+13.5 ps,0.0 ps,-0.7 ps,0,not run,19457 um2
cts-current,2026-12-21,11b4d77 (back end uncommitted),clock tree,+3.5 ps,0.0 ps,+4.1 ps,not run,not run,19444 um2
grt-current,2026-12-21,11b4d77 (back end uncommitted),global route with repair,+5.2 ps,0.0 ps,+5.0 ps,0,not run,19485 um2
l1,2026-12-21,3c726e5 (nets renamed by a scratch script),logic checks on the global-route netlist,not timed,not timed,not timed,not run,not run,not recorded
t1,2026-12-21,3c726e5,layout checks before detailed route,+5.2 ps (global route),0.0 ps,+5.0 ps,0,2 rules failing (253 markers in 77 windows),19485 um2
r7,2026-12-21,62daa94,detailed route (stopped after pass 9),+4.4 ps (global route),0.0 ps,+4.2 ps,0,332 router violations (324 Rect Only),19472 um2
s1,2026-12-21,1dc04d3,whole sign-off on a route stopped after pass 0,-12.8 ps,-12.8 ps,-23.5 ps (func FF); -179 ps (shift SS),0,23691 router violations; 22 DRC rules; 948 LVS shorts,19472 um2
i1,2026-12-21,S1 layout (1dc04d3) with feed points on the straps' crossings,"static IR only: VDD 1.91%, VSS 2.14% (estimates)",not run,not run,not run,not run,not run,19472 um2
r8,2026-12-22,5c1763a,detailed route converged (0 violations after pass 7),+4.4 ps (route stage extraction),0.0 ps,-3.7 ps,0,0 router violations,19552 um2
s2a,2026-12-22,5c1763a (R8 layout; ECO off),"whole sign-off on a converged route: FAIL, 21 pass",-10.2 ps,-39.2 ps,-3.7 ps (func FF); -34.8 ps (shift SS),0,0 router violations; DRC and LVS clean,19552 um2
e1,2026-12-22,cd9b452 (ECO on R8),"ECO repair and incremental route: 752 router violations after pass 64",-6.0 ps (signoff --only slack),-18.4 ps,"no hold miss (signoff --only slack)",0,752 router violations,not measured
s2,2026-12-22,2240212 (S2a layout),"whole sign-off with --record: OPEN, 25 pass",-10.2 ps,-39.2 ps,-3.7 ps (func FF); -34.8 ps (shift SS),0,0 router violations; DRC and LVS clean,19552 um2
c1,2026-12-22,6ee2d31 (S2a layout),"timing correlation, flow against sign-off: within 0.5 ps setup at SS, 0.9 ps at FF once the SDC is read after the SPEF (14.6 ps before)",-10.2 ps (both timers),not compared,-34.8 ps (both timers; func hold in the flow with the new func.sdc),0,not run,19552 um2
r9,2026-12-22,20dfd68,"global route 0 overflow; detailed route at 8 violations after pass 16, stopped with the session",-40.1 ps (global route after incremental reroute),-53.9 ps,-8.8 ps (global route),0,8 router violations (pass 16),20436 um2 (after the tree)
r10,2026-12-22,e13ec8d,"global route, wire bound 45 um (A): 0 overflow; no bound (B): 1 gcell overflow; not detail-routed","+15.3 ps (A, global route after the second repair round)",0.0 ps (A),+12.0 ps (A),0 (A); 1 (B),not run,"20137 um2 (A, global route)"
r11,2026-12-22,532b847 (flow e13ec8d; ECO e40e98c and 532b847),"closure layout: route clean after pass 11, ECO (22 slew buffers, 1 clock buffer, 1 hold buffer) rerouted clean after pass 9; whole sign-off with --record: PASS, 30 checks",+13.0 ps (SS),0.0 ps,+3.6 ps (shift FF),0,0 router violations; DRC and LVS clean,"19982 um2 (cells 8746, banks 11236; 55.3%)"
rel1,2026-12-23,611a70b,"release 1.0: make signoff from a clean checkout (synthesis to GDS, ECO, views, own checks, whole sign-off): SIGNOFF PASS; signoff run --release: SIGNOFF PASS, 31 checks; final DEF identical to R11",+13.0 ps (SS),0.0 ps,+3.6 ps (shift FF),0,"0 router violations; DRC and LVS clean (fifteen more DRC draws on R11 pass, 249 of 384 windows)","19982 um2 (cells 8746, banks 11236; 55.3%)"
b1,2026-12-23,ed38283,"testbench only: 12 of 12 RTL runs pass at 0.941 and at 0.833 ns (73.24 cycles per 8 pixels, latency 17 at both); synthesised and final netlists of a clean rebuild (final DEF identical to REL1, its make signoff SIGNOFF PASS) 48 of 48 gate-level runs each at each period",not timed,not timed,not timed,not run,not run,not recorded
t2,2026-12-23,695cb0e (configuration and SDC of the grade; layout of REL1),"release layout timed at 833 ps with the grade's configuration (signoff --only timing): 257 endpoints miss at SS in func, hold unchanged; with the 1.0 configuration the release's figures exactly",-95.0 ps (SS),-9663.5 ps,+3.6 ps (shift FF),not run,not run,19982 um2
p1,2026-12-23,31f28be,"1.2 GHz grade, first run (phase and clear copies, SLVT loop cones): placement +2.2 ps on estimates with 9.70% SLVT; after the tree -7.3 ps, hold +6.2 ps; global route repaired -11.7 ps (stream inputs), 0 overflow; detailed route 0 violations, flow extraction -4.2 ps setup and -9.8 ps hold at FF; no ECO or sign-off yet",-4.2 ps (routed),-8.4 ps,-9.8 ps (FF),0,0 router violations,"20224 um2 (56%)"
p1r,2026-12-23,b3c5a3f,"lane and crossbar regions in global placement on P1's scan database: compact lanes in order, placed +1.3 ps on estimates, 22% more wire, 1,594 more buffers; not routed",+1.3 ps (placement),0.0 ps,not run,not run,not run,19652 um2
p2,2026-12-23,d644d87,"1.2 GHz grade by make from synthesis (P1's figures at every stage to detailed route) and the incremental ECO: 98 cells added, resized or moved, 199 nets rerouted and 63,820 as routed, clean at the fourth attempt; signoff --only timing: func setup +4.9 ps at SS, hold +5.6 ps at FF; shift hold -11.8 ps at FF (core_rst_n); floorplan own check fails on a lost database property; no whole sign-off run",+4.9 ps (sign-off SS),0.0 ps (func),-11.8 ps (shift FF),0,"0 router violations; whole-block check as the routed block (921 bare markers)",not read
p3,2026-12-24,622b000 (P2's routed block; ECO of b9cd421 to 6ea28f9),"grade ECO with shift hold repair and database properties: 84 hold buffers, 201 nets rerouted, clean whole-block check at attempt 7, eco_diff PASS; whole sign-off: 30 pass, record failed (no row for the grade); again with --record: SIGNOFF PASS, 30 pass, rows written",+4.9 ps (sign-off SS),0.0 ps,+5.6 ps (func and shift FF),0,"0 router violations (sign-off routing); DRC default draw (77 of 384 windows) and LVS pass","8840 um2 cells, 11236 um2 banks (55.5%)"
f1,2026-12-24,3f7a5c6 (1.0 grade),"1.0 grade by make signoff from a clean clone on this job's flow: final DEF byte for byte the release's (f0cc5e64), SIGNOFF PASS with record 17 of 17; leakage 1.074 mW at TT; loop hold at FF the same in both modes",+13.0 ps (sign-off SS),0.0 ps,+3.6 ps (shift FF),0,"0 router violations; DRC default draw pass","as released"
d1,2026-12-24,ca9c62a (P3's layout),"sign-off DRC draws on the grade's layout, default and --seed 2 to 20: every draw passes with 0 judged violations; 239 distinct windows of 384 (make drc-windows fails below 249)",not run,not run,not run,not run,"0 judged DRC violations on 239 windows",not read
d2,2026-12-24,e479b95 (P3's layout),"more sign-off DRC draws on the grade's layout, --seed 21 to 28, 46 to 51, 71 to 73: every draw passes with 0 judged violations; with D1's 20 draws, 254 distinct windows of 384 (make drc-windows passes against 249)",not run,not run,not run,not run,0 judged DRC violations on 254 windows,not read
g11,2026-12-24,"3f7a5c6 (clean clone, grade)","the grade by make signoff GRADE=1g2 from a clean clone, over two sessions (restarted at detailed route): synthesized netlist, placed DEF, route passes, ECO attempts (clean at the seventh) and final DEF byte for byte P3's (1addb448); own checks pass; SIGNOFF PASS, 30 passed, record 17 of 17; --release not yet run",as P3,as P3,as P3,0,0 router violations (as P3),as P3
v1,2026-12-25,b44a52a (bench) on b289cfc and 6f7881c (RTL),"tests of the two RTL faults (echo release at the window's far edge in overrun, a fabric reset cutting a CTRL write in fabric_reset): both fail on 6f7881c and pass on b289cfc at 941 and 833 ps, 336 of 336 runs each way over seven periods and 24 seeds; make function passes on both grades (mutants 29 of 30 and 19 of 20, coverage 99.57% and 99.51%)",not run,not run,not run,not run,not run,not read
r12,2026-12-25,193966c,"1.0 grade laid out again from the repaired RTL: global route 0 overflow on every layer (a 2D edge listed by the incremental report, judged by a whole route not kept); detailed route 0 violations after pass 7; ECO 6 slew, 1 clock and 53 hold buffers, whole block routed again; touch-up swapped one driver to LVT for 11 pins at 321.6 ps; SIGNOFF PASS (30 passed) with --record",+24.9 ps (SS),0.0 ps,+1.2 ps (shift at FF),0,0 router violations; 0 judged DRC markers (default draw),"8781 um2 of cells, 55.4% with the SRAMs"
p4,2026-12-25,"c41c236 (to global route), 193966c (to ECO repair), e62b5a6 (ECO route), 2a323f7 (touch-up)","1.2 GHz grade from the repaired RTL: 55,118 cells; global route -15.8 ps setup, +12.0 ps hold, 0 overflow; detailed route 0 violations after pass 5; flow extraction -8.7 ps setup, -11.1 ps hold; ECO 10 slew, 1 clock and 21 hold buffers, 64 nets; incremental ECO route clean at attempt 7 with 6 held nets rerouted (eco_diff PASS, 70 nets); first whole sign-off failed clocks (port registers 42.5 ps early, 41.65 allowed); touch-up slowed the main and skid gates' branch buffers (-38.4 ps); SIGNOFF PASS (30 passed) with --record",+3.3 ps (sign-off SS),0.0 ps,+5.4 ps (func and shift FF),0,0 router violations (sign-off routing); DRC default draw and LVS pass,8909 um2 of cells
d3,2026-12-25,2dcf79f (P4's layout),"sign-off DRC draws on P4's layout, default and --seed 2 to 27: every draw passes with 0 judged violations; 238 distinct windows of 384, make drc-windows fails against 249",not measured,not measured,not measured,not measured,0 judged DRC violations in each of 27 draws,not measured
