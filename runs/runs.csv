run,grade,record,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,report_cycles,note
1,csic,001-first-synthesis,f59406e + work in progress,synth,,,,,,22260,,,"LANES 32: 98,637 cells, estimate misses the clock by 143 ps"
2,csic,002-reset-bound,9e186c2 + work in progress,place,-114.6,-66621.7,-5.1,,,24199,,,"resets bounded at 600 ps on every path, no setup repair"
3,csic,002-reset-bound,9e186c2 + work in progress,place,-48.5,-9125.1,-4.6,,,24419,,,"resets bounded at their clear pins, setup repair after legalizing"
4,csic,003-synthesis-effort,f688cea,place,-0.1,-0.1,-5.2,,,24081,,,"LANES 29, synthesis effort medium, 96,234 cells"
5,csic,003-synthesis-effort,f688cea,place,-0.1,-0.1,-5.2,,,24081,,,"LANES 29, synthesis effort high: the same netlist"
6,csic,004-floorplan-check,f688cea,place,,,,,,,,,floorplan check on run 4 and on a copy with a pin moved
7,csic,,f688cea,place,0.0,0.0,-5.5,,,24081,,,macro grid straps moved off the macros' pin edges: 487 missing M4 to M5 vias gone
8,csic,005-clock-tree,3b04d1c,cts,-32.4,-4231.8,9.2,,,24336,,,"SRAM clock pins on leaf nets, balanced tree"
9,csic,005-clock-tree,3b04d1c,cts,-31.6,-4606.4,5.0,,,24336,,,each SRAM clock pin on a buffer of its own
10,csic,005-clock-tree,3b04d1c,cts,-5.9,-81.2,10.0,,,,,,lane accumulator and holding gates one buffer late
11,csic,006-first-route,3b04d1c,route,-10.7,-77.3,8.0,0,4,24464,,,"M6 and M7 adjustment 0.10, 4 M4 markers at stacked banks, ECO gained nothing"
12,csic,006-first-route,c908314,route,-26.6,-3852.2,7.8,0,0,24351,,,stacked banks 0.48 um apart; synthesis keeps the reset synchronizers (lanes -27 ps)
13,csic,007-late-lanes,de7f78e,route,-11.6,-533.9,9.3,0,0,24404,,,"lane gates through BUFx2 and BUFx4, skew 54.3 ps at SS"
14,csic,008-layout-signoff,de7f78e,final,-11.4,-537.1,10.1,0,0,24424,,,"sign-off: setup -5.8 ps (32 ends), hold 9.8 ps, grid and port skew fail"
15,csic,009-chain-ends,72381f2,final,-20.1,-1185.0,9.7,0,0,24445,,,"sign-off: setup -13.4 ps (85 ends), port skew 9.8 ps, 11 scan_en slews over"
16,csic,010-scan-enable-repair,0ef4152,final,-17.0,-1086.1,10.0,0,0,24418,,,"sign-off: setup -10.2 ps (79 ends), electrical pass; own skew check 63.9 ps at SS"
17,csic,011-first-whole-signoff,de7f78e,final,-20.7,,7.8,,515,24424,,,"whole sign-off: 23 pass; grid, ir, crossings, drc, slack and record fail"
18,csic,012-setup-attempts,0ef4152,eco,-17.0,-1086.1,10.0,0,0,24418,,,ECO rounds of timing repair on the routed layout: no gain
19,csic,012-setup-attempts,5f841ee + lane term registers,final,-16.1,-1148.9,20.7,0,0,25014,,,"a register for each lane's signed term, no late buffers, M7 grid straps; 5,000 more cells"
20,csic,012-setup-attempts,5f841ee + synthesis for speed,final,-43.7,-10570.2,6.9,0,0,24450,,,"synthesis aimed at speed, no late buffers, M7 grid straps"
21,csic,012-setup-attempts,062f5f1,final,-34.1,-8540.3,5.1,0,0,24332,93912,31675,"one late lane buffer, M7 grid straps: core skew 45.9 ps at SS"
22,csic,013-second-whole-signoff,062f5f1,final,-33.0,,5.0,0,0,24332,93912,31675,"whole sign-off with --record: 25 pass, slack open, IR drop 4.03% at the egress FIFO"
23,csic,014-stage-splits,823648e,final,-10.9,-396.4,9.5,0,0,24344,94616,31675,"lane accumulator in two halves, no late lane buffers, synthesis at a given period (estimate -116 ps)"
24,csic,014-stage-splits,2ccafe6 + byte-split group products,place,-33.3,-1832.6,-4.8,,,24703,97480,31808,"every split, synthesis at a given period: aim relaxed by 170 ps for the whole clock"
25,csic,014-stage-splits,2ccafe6,synth,,,,,,,94446,31808,"free period, least 709 ps, 1% of period worth 1.5% of area: estimate 733 ps"
26,csic,014-stage-splits,2ccafe6,synth,,,,,,,96732,31808,"free period, least 709 ps, 1% of period worth 3% of area: estimate 709 ps"
27,csic,014-stage-splits,0fcbaa7,final,20.8,0.0,6.2,0,0,24960,98097,31808,"as run 26 with a 30 ps margin, outline fixed at 51,680 um2: 65.0% of the L at the start"
28,csic,014b-handoff-reports,80ee446,final,-34.1,-8544.5,5.1,0,0,24332,93912,31675,"hand-off reports and views on the layout of run 21: 61 stall enables +92.8 ps, broadcast in cycle 4, try-views fails only on scan_in[14] (15.0 ps), LEF quarter freed"
29,csic,015-lane-tie,acdeb0f,mutants,,,,,,,,31808,beam_tie case in the ties run: the lane 20 hold_low_i mutant is caught; mutants 27 of 30 and 18 of 20
30,csic,014a-power-grid,80ee446,final,-34.1,-8540.3,5.1,0,0,24332,93912,31675,"base layout for the grid work: IR 4.03% VDD, 2.28% VSS at the egress FIFO"
31,csic,014a-power-grid,3ea401d,final,-24.1,-1890.9,9.1,0,0,24451,93912,31675,"own M5 to M7 straps on the small macros, M8 and M9 every 5.4 um: FIFO 4.7 mV, cells under the report pins 18.5 and 20.1 mV"
32,csic,014a-power-grid,bd61e3d,final,-33.6,-6032.5,4.8,0,0,24351,93912,31675,"report pins off the core M5 straps: IR 0.94% VDD, 0.95% VSS at P1; ir, grid, routing, drc pass"
33,csic,016-release-signoff,6a1bc74,final,24.1,0.0,8.5,0,0,24978,98080,31808,"make signoff from a fresh clone: SIGNOFF FAIL, 26 pass, ir fails only on its stale pending rows (0.94% VDD, 0.95% VSS); own checks not reached"
34,csic,016-release-signoff,812685c,final,24.1,0.0,8.5,0,0,24978,98080,31808,"make signoff from a fresh clone: SIGNOFF PASS, 27 pass; own checks pass but util-check (65.0%, listed); equivalence proved"
35,csic,017-clock-gating,f5e11eb + synthesis clock gating trial,cts,13.4,0.0,9.8,,,24306,89615,31808,"633 clock gates from synthesis on 6,771 bits: L 62.7% at start, equivalence of the synthesized netlist proved in 92 s"
36,csic,017-clock-gating,04ca5b0 + port nets held,place,20.8,0.0,-5.4,,,,89615,31808,"port nets held against repair: no change, seven ports keep the placer's buffers 60 to 124 um inside"
37,csic,017-clock-gating,8a25f69,final,18.8,0.0,6.1,0,0,24442,89615,31808,"placer's port buffers removed before port buffering: every port within 2.8 ps of its model; own checks pass, util-check 62.7%"
38,csic,018-signoff,8a25f69,final,25.1,0.0,6.0,0,0,24442,89598,31808,"make signoff from a fresh clone: SIGNOFF PASS, 27 pass; every own check passes and equivalence is proved: signed off"
39,csic,019-release-bars,06a28d6,final,25.1,0.0,6.0,0,0,24442,89598,31808,"make release in a fresh clone: SIGNOFF PASS under the release bars, 28 pass, 16 of 16 figures equal run 38's record; own checks and equivalence pass"
40,csic,019-release-bars,8a25f69,final,,,,,0,,,,"signoff --only drc with seeds 2, 3 and 4: 0 judged markers in each draw, about 240 of 532 windows over four draws"
41,csic,019-release-bars,936da42,final,,,,,,,,,"signoff --only faults: 7 of 9, two faults expected strings that make echoes; then 9 of 9 in 616 s"
42,csic,019-release-bars,936da42,final,25.1,0.0,6.0,0,0,24442,89598,31808,"make release from a fresh clone with nine planted faults: SIGNOFF PASS, 29 pass; every own check and equivalence pass"
43,csic,019-release-bars,8a25f69,final,,,,,0,,,,"signoff --only drc with seeds 5 and 6: 0 judged markers in each, about 274 of 532 windows over six draws"
44,csic,020-drc-draws,8a25f69,final,,,,,0,,,,"signoff --only drc with seeds 7 to 10: 0 judged markers in each, 23 new windows"
45,csic,020-drc-draws,8a25f69,final,,,,,0,,,,"signoff --only drc with seeds 11 to 14: 0 judged markers in each, 5 new windows; the draws reach about 294 of the L's 406 windows"
46,csic,021-eco-twiddle-check,eco-source worktree,rtl,,,,,,,,31808,"patched RTL, model and bench: 12 of 12 runs pass, coverage 99.4/95.7%, mutants 27/30 and 18/20; 14 hand-made count mutants caught; release 1.2's RTL fails 4 of the patched runs"
47,csic,021-eco-twiddle-check,f2a3297,eco1 final,25.1,0.0,6.1,0,0,24451,88952,31808,"whole ECO sign-off in the working tree: 27 pass, failed power and ir (workload name) and record; then power and ir pass (158.2 mW, 1.14% VDD); ECO own checks pass"
48,csic,021-eco-twiddle-check,089187a,eco1 final,,,,,0,,,,"CI in a fresh clone with an empty HOME beside a whole sign-off: 19 steps pass in 1,647 s, the ECO through routing and its equivalence included"
49,csic,021-eco-twiddle-check,089187a,final and eco1 final,25.1,0.0,6.1,0,0,24451,88952,31808,"make signoff from a fresh clone: the ECO SIGNOFF PASS, 28 pass; release 1.2 27 pass and faults 9 of 10 (the copy lacked the synthesis stages); every own check and both equivalence proofs pass; 162 min"
50,csic,021-eco-twiddle-check,7db2dae,final,25.1,0.0,6.0,0,0,24442,89598,31808,"whole sign-off of release 1.2's configuration in the fresh clone of run 49, with the stage files named in the fault: SIGNOFF PASS, 10 of 10 faults caught"
51,csic,022-power-baseline,3a26258 layout; probe 9f2a7e5,eco1 final,,,,,,,,31808,"power check alone at TT: 158.19 mW in 682 s; macro_power_mw 119.65 holds the 51.00 mW of charges, so the cells' part is 38.54 mW; gating every macro clock estimated at 62.4 mW saved"
52,csic,023-floorplan-regions,ef39062,place,17.8,0.0,,,,23819,,,"baseline for the regions at NUM_THREADS=4: HPWL 480,850 um, L 62.6% at start"
53,csic,023-floorplan-regions,b58f9ec,place,17.2,0.0,,,,23855,,,"T0 to T3 in a row on the south arm's south edge, report memory beside the FIFO, no regions: HPWL 475,353 um, pins as released"
54,csic,023-floorplan-regions,da8bf89,place,-210.6,-96435.1,,,,24061,,,"seven unit regions from the scan stage on: HPWL 644,827 um, repair stopped early"
55,csic,023-floorplan-regions,da8bf89 + work in progress,place,-205.0,-128674.0,,,,23781,,,"regions without the timing-driven global placement: HPWL 502,272 um"
56,csic,023-floorplan-regions,3c53f3b,place,-247.7,-95028.8,,,,24101,,,"regions with loads evened to 0.62 to 0.64: HPWL 650,443 um"
57,csic,023-floorplan-regions,da8bf89 + test script,place,-205.9,-88042.4,,,,,,,"repairs on run 54's fenced trial placement: with the groups 101 violators and -205.9 ps after 3 setup passes; with groups and regions removed 0 and +25.4 ps, TNS 0"
58,csic,023-floorplan-regions,06073ea + work in progress,place,1.3,0.0,,,,24053,,,"groups and regions removed before repair, timing-driven global placement with the groups: HPWL 579,264 um, units 95.6 to 99.8% in their regions"
59,csic,023-floorplan-regions,06073ea,final,22.6,0.0,5.5,,0,24659,,,"groups removed before repair, global placement without the timing-driven mode: placement +24.8 ps, HPWL 496,679 um; routed 576,364 um against 546,258 without regions; units 97.1 to 99.8% in their regions on the final layout; sign-off slack passes (+28.9 ps, hold +2.5 ps), electrical fails on 3 hold-buffer pins at 0.344 ns of 0.32"
60,csic,024-macro-clock-gates,eefc38a,final,17.8,0.0,7.1,,,,,31808,"macro clock gates in place of the tree stage's macro buffers: power check 94.68 mW at TT, cells' part 37.44 mW, macro_power_mw 57.23; skew 47.1 ps at SS with a macro pin latest; 705 stall-driven enables, worst +33.7 ps"
61,csic,025-tree-gates,eb12c6b,final,17.6,0.0,8.0,,,,,31808,"tree gates: 92.38 mW, cells' part 35.15 mW; 1,853 clock buffers against 1,021; skew check fails at SS with 83.4 ps, the macro pins 35 to 62 ps after the mean register"
62,csic,024-macro-clock-gates,98d02fd,final,23.3,0.0,6.9,,,,,31808,"macro gates raised up the tree, 18 of 18 in pass 1: skew 43.8 ps at SS, 35.1 at TT, 29.7 at FF; no power run"
63,csic,027-clock-tree-slew,eb12c6b + tree slew 70 ps,final,19.4,0.0,6.7,,,,,31808,"1,698 clock buffers against 1,853: 91.90 mW, cells' part 34.67 mW; sign-off clocks check passes, clock-pin slew 48.7 ps at TT"
64,csic,026-register-gates,f0162be,final,1.5,0.0,3.2,,,,,31808,"register gates with every lever but the tree slew: 90.09 mW, cells' part 32.85 mW against the goal of 32.75; worst setup from the ev_* ports through seven hold buffers"
65,csic,027-clock-tree-slew,07630b5,final,20.5,0.0,9.5,0,0,,,31808,"every lever with the 70 ps leaf slew and the blocked reset bypass: 943 clock buffers against 1,787, 89.37 mW, cells' part 32.13 mW; skew 41.6 ps at SS; stall enables 719, worst +27.1 ps; units 97.1 to 99.8% in their regions"
66,csic,028-pin-table-and-tree-skew,d1b4857,signoff,,,,,,,,,"first whole sign-off of release 2.0 in a fresh clone, stopped after 9 checks passed (placement, size, structure, grid, design, crossings, equiv, lvs, coverage) when 76 of 158 pins were found moved from release 1.3"
67,csic,028-pin-table-and-tree-skew,f3028b8,final,23.9,0.0,6.2,0,0,,,31808,"pins from release 1.3's table, all 156 equal; the tree builder made 1,771 buffers: 90.26 mW, cells' part 33.03 mW, over the goal"
68,csic,028-pin-table-and-tree-skew,f3028b8 + tree skew 50 ps,final,20.4,0.0,4.8,0,0,,,31808,"tree skew limit 50 ps: 829 buffers, routed skew 46.1 ps at SS, 89.27 mW, cells' part 32.03 mW"
69,csic,029-release-signoff,bef5f87,signoff,27.7,0.0,5.2,0,0,15556,97549,31808,"make signoff in a fresh clone: SIGNOFF PASS, 29 checks, 14 of 14 faults; 89.27 mW, cells' part 32.03 mW; own checks and equivalence pass; lef-pins equal to release 1.3; try-views misses its 3.0 ps port tolerance (worst 5.0 ps)"
70,csic,029-release-signoff,1d8f1a8,ci,,,,,,,,,local CI in a fresh clone with an empty HOME: 16 steps passed in 752 s
71,csic_fast,031-fast-grade-measure,42b1d24,final,6.1,0.0,9.3,0,0,15774,99724,,"release 2.0 netlist at 666 ps, settings unchanged: flow setup +9.9 ps at SS, sign-off slack +10.0 ps setup and +8.9 ps hold; ports are 7 of the 10 worst paths with 28 to 128 ps of hold buffers; skew 71.4 ps at SS fails the 60 ps limit; SLVT 23.9%"
72,csic_fast,032-fast-grade-ports-and-skew,4a56d2a with first-load port holds,final,9.5,0.0,9.3,0,0,,99865,,"222 port hold buffers on the first buffers' branches, skew pass 61.5 -> 53.2 ps (10 drivers resized); skew 53.2/39.3/34.0 ps; stall enables +26.3 ps; SLVT 24.5%; worst path ev_valid to head[11] with 64.8 ps of hold buffers on ev_valid's trunk"
73,csic_fast,032-fast-grade-ports-and-skew,4a56d2a + dont_touch skip,final,5.7,0.0,9.4,0,0,,99398,,"port holds by a walk back along each failing path (room 100 ps): 234 branch buffers, ev_data[62] to ready_q 5.7 ps; sign-off slack +8.2/+8.9 ps, power 95.52 mW, cells' part 34.62 mW, IR 0.66%, skew 51.9 ps"
74,csic,033-synthesis-at-666,328da2e,place,-6.0,-6.0,,,,14751,89156,,"synthesis aimed at 666 ps tried once: 62.8% starting utilization (in band), +613 cells, placement at 666 ps -6.0 ps against -6.9 ps; not taken"
75,csic,030-try-views,bb8e198,views,,,,,,,,,"try-views on release 2.0's layout against a flat session under the views' own SDC with equal pin slews and no drivers: all 150 ports within 1.0, 2.4 and 2.5 ps at SS, TT and FF; netlist, SPEF and SDC within 0.5 ps"
76,csic_fast,032-fast-grade-ports-and-skew,3be7733^ with room 160 ps,final,2.3,0.0,9.3,0,0,,,,"path-walk port holds with 160 ps of setup room: 172 branch buffers, 262 paths left to the repair, worst ev_valid to tail[64] 2.3 ps"
77,csic_fast,032-fast-grade-ports-and-skew,dc7cd0d,final,9.5,0.0,9.3,0,0,,99865,,"first-load port holds again: final.def equal to run 72 (57581d78...); own checks, equivalence (53 s) pass; try-views misses 5.0 ps at SS on ev_valid's hold table"
78,csic,034-release-signoff,b7daef9,signoff,27.7,0.0,5.2,0,0,15556,97549,31808,"make signoff in a fresh clone, base part: SIGNOFF PASS, 29 checks, 14 of 14 faults; final.def 7e9123ba... (release 2.0's); 89.27 mW, cells' part 32.03 mW; own checks and equivalence (47 s) pass; try-views passes within 2.5 ps"
79,csic_fast,034-release-signoff,b7daef9,signoff,11.0,0.0,8.9,0,0,15788,99865,31810,"make signoff in the same clone, fast grade at 666 ps: SIGNOFF PASS, 29 checks, 9 of 9 faults; final.def 57581d78...; 95.78 mW, cells' part 34.89 mW; IR 0.66/0.73%; skew 53.2 ps at SS; SLVT 24.5%; own checks and equivalence (44 s) pass; lef-pins equal to release 2.0; try-views misses 5.0 ps at SS on ev_valid (view writer)"
80,both,034-release-signoff,b7daef9,ci,,,,,,,,,"local CI in a fresh clone with an empty HOME: 28 steps passed in 1,051 s, both grades' flows through routing"
81,both,034-release-signoff,f99b79e,ci,,,,,,,,,local CI in a fresh clone with an empty HOME after the request assertions: 28 steps passed in 810 s; both final.def SHA-256s equal the release's
82,csic,035-port-resets,693a945,final,21.2,0.0,3.6,0,0,21483,86355,31808,"reset copy and held-word fix: final.def dc9804b7...; sign-off timing group passes (+25.5 ps setup SS, +2.6 ps hold); power 89.39 mW, cells' part 32.15 mW; equivalence (74 s) and own checks pass but reset-check, brought to the built timing after"
83,csic_fast,035-port-resets,693a945,final,3.9,0.0,6.6,0,0,,,,"same netlist at 666 ps: final.def 6833e261...; sign-off slack fails, -2.1 ps setup SS at ev_data[7] to u_ingress.head[7] (4 endpoints); flow reference register 10.5 ps earlier than sign-off's; power 95.36 mW, cells' part 34.46 mW"
84,csic_fast,035-port-resets,a463cef,final,9.8,0.0,6.6,0,0,,,,"routed ECO takes 40 hold buffers off port paths under 15 ps of setup: final.def 7d2929f5...; sign-off slack passes, +6.2 ps setup SS, +8.1 ps hold; rest of sign-off not run"
85,both,035-port-resets,17a5b9c,ci,,,,,,,,,"local CI in a fresh clone with an empty HOME: 28 steps passed in 750 s; final.def dc9804b7... and 7d2929f5... as runs 82 and 84; fast grade equivalence (43 s) and own checks pass"
86,csic,036-release-signoff,03e1ee9,signoff,25.5,0.0,2.6,0,0,15386,96672,31808,"release 3.1 sign-off in a fresh clone: SIGNOFF PASS, 29 checks; final.def dc9804b7... as run 82; 89.39 mW, cells' part 32.15 mW; IR 0.62%/0.61%; own checks and equivalence (48 s) pass"
87,csic_fast,036-release-signoff,03e1ee9,signoff,6.2,0.0,8.1,0,0,15481,97594,31810,"release 3.1 sign-off in the same run: SIGNOFF PASS, 29 checks; final.def 7d2929f5... as run 84; 95.36 mW, cells' part 34.46 mW; IR 0.91%/0.87%; mutants 26 of 30; own checks and equivalence (57 s) pass"
88,both,036-release-signoff,03e1ee9,handoff,,,,,,,,,"hand-off targets of both grades on runs 86 and 87's layouts: try-views passes on both (ports within 0.9 ps); lef-pins equal; release 2.0's layout rebuilt at e52f042 (7e9123ba...) and its LEF equals release 3.1's base LEF byte for byte"
89,both,036-release-signoff,ffe5dfc,ci,,,,,,,,,"local CI in a fresh clone with an empty HOME: 28 steps passed in 829 s; final.def dc9804b7... and 7d2929f5... as runs 86 and 87"
