run,date,commit,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,cell area um2,note
trial-synthesis,2026-12-22,3270921,synthesis,-0.61,,,,,,"layout estimate of the synthesis tool at CLS_WINDOW 16; 22,498 cells; window chosen"
first-placement,2026-12-22,f9b4270,placement,-0.11,,0.27,0,,299462,"CLS_WINDOW 8, ideal clocks, 19,733 cells, utilization 45.7%, centre density 55.9% with padding"
scan-insertion,2026-12-22,7ce2e9f,placement,-0.43,-2.55,0.32,1627,,,"scan flops on the die sized from synthesized cells; 6.2% of the die above routing capacity, centre 64.9%; die then sized for scan cells: overflow 2, centre 57.6%"
clock-tree-balance,2026-12-22,037ee21,clock tree,0.30,0.00,0.10,,,,"stock tree: branch means 1.93 to 3.35 ns; balanced with 12 cells: 3.34 to 3.50 ns; placement parasitics"
reserved-pin-access,2026-12-22,7ce2e9f,routing,0.22,0.00,0.11,0,0,,"80 to 96 router violations at SRAM pins beside reserved met4 tracks before; 0 once pins within the spacing rule take the track"
first-signoff,2026-12-22,037ee21,sign-off,0.572,0.00,0.098,0,0,473661,"29 checks pass; rtl fails on 389 registers of u_recon; the run before failed scan removal by 0.779 ns and nwell.2a at 21 places"
mouth-clearance,2026-12-22,6efb7df,routing,0.20,0.00,0.08,0,0,,"fullest channel mouth 48.1% before, 10.7% with hard blockages after legalisation"
scan-signoff,2026-12-23,629e602,sign-off,0.454,0.00,0.089,0,0,474779,"build/flow: SIGNOFF PASS, 30 checks; u_recon listed as retimed after the equivalence proof; IR drop 0.26%; rule 3 stub and macro classes stay pending"
idle-power,2026-12-23,683d991,sign-off,,,,,,,"bypass standard-cell power 15.5% of full load, over the 15% limit; hold 3.9%"
signoff-freeze,2026-12-23,9599f82,sign-off,0.748,0.00,0.072,0,0,471124,"RTL freeze 806714f: SIGNOFF PASS, 30 checks; bypass 13.7%, hold 3.7%; IR drop 0.25%; 22,323 cells"
signoff-final,2026-12-23,9d79bd3,sign-off,0.748,0.00,0.072,0,0,471124,"make signoff from the frozen RTL and scripts: SIGNOFF PASS, 31 checks with record; idle power bypass 13.7%, hold 3.7%; scan and four-state checks pass"
rtl-pairing,2026-12-23,55f219e,sign-off (rtl only),,,,,,,"routed netlist of the freeze without [[retimed]]: 301 registers differ (mirrored unpacked valid arrays); with them packed: 7,227 of 7,714 proved, 0 differ"
rule-3-stub-attempts,2026-12-23,d3a2bfa,routing,-0.17,-0.40,0.09,0,0,,"shifted macro columns: stub shapes 518 to 507, setup lost 0.32 ns, not kept; five router pin-access trials 504 to 532 shapes"
rule-3-grid-vias,2026-12-23,fd91386,routing,0.18,0.00,0.12,0,0,,"grid vias left off SRAM bars at reserved tracks: stub class 518 to 406 (0 grid shapes); IR drop VPWR 0.25%, VGND 0.37%"
sram-derate,2026-12-23,651dfb4,sign-off parasitics,0.748,,0.072,,,,"frozen build: read paths fail setup at an SRAM late derate of 7.8; no early derate fails hold (estimates)"
port-buffers-1,2026-12-23,fd91386,sign-off,0.777,0.00,0.110,0,0,464159,"SIGNOFF FAIL: electrical, s_axi_araddr[4] on logic after timing repair"
port-buffers-3,2026-12-23,bbe5cb6,sign-off,0.408,0.00,0.092,0,0,462728,"bare ports buffered again after each repair: SIGNOFF PASS, 30 checks, recorded; stub class 397; idle bypass 14.2%, hold 4.0%"
release-1.0,2026-12-23,dcd5946,sign-off,0.408,0.00,0.092,69,0,462728,"clean clone: make signoff SIGNOFF PASS in 31 checks, signoff --release PASS with nothing open; overflow is the incremental global route after repair, detailed route ended at 0 violations; rule 3 stub 397 and macro 1,184 open; idle bypass 14.2%, hold 4.0%; IR 0.25%/0.37%; hand-off set 110 files"
mutant-survivors,2026-12-23,9ad6f25,function,,,,,,,"proofs of survivors 4 and 15 ended without an answer (exit 2) at up to 1,800 s; make survivor-tests shows all three with internal checks (827 valid edges out of step, 546 log conversions off, analysis gate open)"
eco-stubs,2026-12-23,a5fa0f6,ECO route,,,,,0,,"rule check FAIL: stub class 404 then 402 against 397, SRAM wires over new cells rerouted; held wires and placement blockages decided"
eco-equiv,2026-12-23,a5fa0f6,sign-off,,,,,0,,"SIGNOFF FAIL: equiv 152 registers undecided (multipliers), clocks (u_moire 1.3 ns late, slew 244 ps); four times the time-outs gave the same; operator choices of release 1.0 decided"
eco-relay,2026-12-23,816cf6e,sign-off,0.408,0.00,0.080,0,0,466273,"ECO SIGNOFF PASS, 31 checks, recorded; 498 cells added, 104 removed; gate copies of 6 registers and a clock relay pair"
release-1.1,2026-12-23,cb37a2d,sign-off,0.408,0.00,0.080,0,0,466273,"clean clone: make signoff SIGNOFF PASS for dmr (31 checks) and dmr-eco (32 checks); hand-off set 110 files; rule 3 stub 397 and macro 1,184 open; idle bypass 14.4%, hold 4.1%"
power-baseline,2026-12-23,cb37a2d,idle power,0.408,0.00,0.080,0,0,466273,"release 1.1 rebuilt from a clean clone: workload 61.421 mW, bypass 8.824 mW (14.4%), hold 2.489 mW (4.1%); breakdown by unit and group in runs/power-recovery.rst"
power-new-layout,2026-12-23,b975405,idle power,,,,,,,"release 1.1's RTL folded in, new layout by the release 1.2 flow: workload 61.235 mW, bypass 9.124 mW (14.9%), hold 2.442 mW (4.0%)"
power-step-1,2026-12-23,d971564,idle power,,,,,,,"group gates and both rings with enable flip-flops (working tree): workload 52.349, bypass 6.882 (13.1%), hold 1.703 mW; check-floorplan FAIL, utilization 47.8%, centre 60.3%"
power-step-2,2026-12-23,d971564,idle power,0.51,0.00,0.08,0,0,,"timing ring alone (working tree): workload 62.017, bypass 6.425 (10.4%), hold 1.481 mW; floorplan pass 46.6%, 58.2%"
power-step-3,2026-12-23,d971564,idle power,0.72,0.00,0.01,0,0,,"both rings, entries without enables (working tree): workload 51.574, bypass 6.404 (12.4%), hold 1.439 mW; floorplan pass 45.1%, 57.4%; a clock tree of clkbuf_4 and 8 gave 51.628, 6.683, 1.532 and was dropped"
power-step-4,2026-12-23,5705149,idle power,0.61,0.00,0.08,0,0,,"flags in the timing ring, analysis taps held in bypass, position and status gates: workload 49.310, bypass 5.205 (10.6%), hold 1.202 mW (2.4%); floorplan pass 45.3%, 58.5%"
write-strips,2026-12-23,d971564,global route,,,,33307,,,"partial blockages of 15% over all six outer write strips broke global placement (TNS -183 ns) and routing; one at 30% over the south-east strip (GRT-1285, 206 nets into 185 tracks) routed clean"
signoff-record-1.2,2026-12-23,38d4ba0,sign-off,0.694,0.00,0.087,0,0,480712,"signoff --record on the flow's build: SIGNOFF PASS, 30 checks; power 80.44 mW; IR 0.19% VPWR, 0.30% VGND; stub class 365"
release-1.2,2026-12-23,744bdfb,sign-off,0.694,0.00,0.087,0,0,480712,"clean clone: make signoff SIGNOFF PASS in 30 checks with record, signoff --release PASS; idle bypass 5.201 mW (10.6%), hold 1.201 mW (2.4%), workload 49.285 mW; power 80.44 mW; IR 0.19%/0.30%; rule 3 stub 365 and macro 1,184 open; hand-off set 110 files"
mutant-proofs-1.2,2026-12-23,744bdfb,function,,,,,,,"proofs of window_valid_stuck1 and rest_fraction_bit1 ended undecided (exit 2) at 1,800 s; gate check PASS"
recon-proof,2026-12-23,8fee6e2,function,,,,,,,"k-induction of u_recon against b975405: PASS in about 4 minutes; the planted read pointer fails in the base case"
ci-1.2,2026-12-23,8fee6e2,placement,,,,,,,"bash .ci/run with an empty HOME on a clean clone: ci PASS in 5 minutes"
ci-1.2-final,2026-12-23,6719681,placement,,,,,,,"bash .ci/run with an empty HOME on a clean clone of the records commit: ci PASS"
change-proof-final,2026-12-23,01a44bd,function,,,,,,,"make change-proof on the final RTL: not equivalent (exit 1) at vout_valid, cycle 52; d971564 undecided at 60 s, 5705149 differs; trace shows the timing ring pointers jumping after reset; not settled"
change-proof-race,2026-12-23,811d478,function,,,,,,,"difference at vout_valid traced to a clock edge at the core reset's end at the timing ring flags; with that edge not counted: undecided (exit 2) at 1,200 s; planted pointer still caught; ring flag removal slack 1.138 ns ff, 3.176 ns ss (runs/change-proof-race.rst)"
change-sim,2026-12-23,7f55190,function,,,,,,,"differential test against b975405: 6 seeds, 3.57 million cycles, 1.22 million output pairs, 226 resets, no difference; 24 seeds, 888 resets, none; planted pointer fails every seed; period bit 11 survivor fails 3 of 6"
signoff-head,2026-12-23,b9b7d9b,sign-off,0.694,0.00,0.087,0,0,480712,"make signoff from a clean clone after the change proof records and differential test: SIGNOFF PASS (31 passed, 3 not applicable), same figures as release-1.2 (power 80.436 mW, 24,599 cells)"
spares-first-route,2026-12-24,116c048,route,,,,0,0,,"first spare stage: 42 islands, 546 spares; clock tree stopped on a spare clock pin, then padding check failed on 36 spares; with both mended 43 islands, 559 spares; rule 3 stub 376 against 365, ECO reroute of 39 detour nets gave 365 (runs/spare-cells.rst)"
spares-access-gap,2026-12-24,116c048,route,,,,0,0,,"access gap 4.0/3.0/2.0/1.5 um with spares: 376/375/365/376 stub shapes; release 1.2 at 2.0 um: 380; 0.6 um: 305 shapes but 75 router violations; no trend, gap kept at 4 um"
spares-signoff-1,2026-12-24,49cdaa4,sign-off,0.807,0.00,0.079,0,0,485690,"make signoff with spares (power groups mended first): electrical FAIL, slew 0.83 ns at antbuf16647/A on the reset synchronizers' tie net, tie 2.2 mm from its loads; 30 passed"
spares-signoff-2,2026-12-24,84d55dc,sign-off,0.573,0.00,0.115,0,0,471900,"ties moved to their loads, 195 um lattice, stub 357 after track-closure trials: electrical FAIL, slew 0.7835 ns at clkbuf_2_0_0__3081_/A after a 1.3 mm clock wire; record FAIL on wire length; 29 passed"
spares-record-1,2026-12-24,4a037c8,sign-off,0.660,0.00,0.081,0,0,488328,"clock wires over 600 um buffered (stub 274 after the trials): electrical FAIL, slew 0.889 ns at remap13762/Y; everything else passed"
spares-record-2,2026-12-24,4a037c8,sign-off,0.660,0.00,0.081,0,0,488328,"ECO stage mends the slew misses (5 cells): SIGNOFF PASS, 30 checks, written to runs/signoff.csv with --record"
ci-1.3,2026-12-24,851f97b,placement,,,,,,,"bash .ci/run with an empty HOME on a clean clone: PASS in 3 min 44 s, spare check and both planted copies included"
release-1.3,2026-12-24,851f97b,sign-off,0.660,0.00,0.081,0,0,488328,"clean-clone make signoff and signoff run --release: SIGNOFF PASS (31 passed); 43 islands, 559 spares (1.53%), farthest register 217.1 um; rule 3 stub 274; bypass 5.110 mW (10.5%), hold 1.222 mW (2.5%), workload 48.531 mW; power 79.73 mW (runs/release-1.3.rst)"
ci-1.3-final,2026-12-24,08b5bfb,placement,,,,,,,"bash .ci/run with an empty HOME on a clean clone after the release records: PASS in 4 min 20 s"
eco-trial-spread,2026-12-24,e2ec56b,eco edits,0.096,,0.089,,,488328,"first edit script, one anchor, spares of islands 33, 07 and 28: 47 slew and load misses estimated before routing (a spare register output at 0.31 pF, the o21ai_0 of read bit 7 at 1.83 ns); not routed"
eco-trial-routed,2026-12-24,e2ec56b,eco route,0.093,0.00,0.089,,0,488328,"groups with anchors of their own, read changes on the selects' A2 inputs: routed, 0 misses, then 7 to 10 after later trials (xor2_1 of the commit flag 0.88 ns over 113 um, xor2_2 as a buffer 1.27 ns over 309 um, a register output over a 162 um shift path 0.79 ns)"
eco-trial-ready,2026-12-24,1dbf67b,eco route,0.087,0.00,0.089,,0,488328,"core_ready masking of the cycle after rst_n: buf_4 from the south edge to island 33 at 0.95 ns and an inv_1 reset copy at 0.92 ns; replaced by the flag copy commit_mark"
eco-layout,2026-12-24,1dbf67b,eco route,0.094,0.00,0.089,0,0,488328,"final edit script: islands 07, 39, 33, 28, 24 spares, 56 nets rewired, 0 slew and load misses after routing; rules 1 and 2 held, rule 3 stub 274 and macro 1,184 as listed"
eco-signoff-1,2026-12-24,1dbf67b,sign-off,0.654,0.00,0.083,0,0,488328,"make eco-signoff: 31 passed, record failed (no row for dmr-eco); frozen 0 cells added, removed, resized or moved, 64 nets rerouted, via4 and met5 unchanged; idle bypass 5.145 mW (10.6%), hold 1.255 mW (2.6%), workload 48.569 mW"
eco-record,2026-12-24,1dbf67b,sign-off,0.654,0.00,0.083,0,0,488328,"signoff run signoff/dmr_eco.toml --record: SIGNOFF PASS (31 passed, record written); power 79.76 mW"
ci-1.4,2026-12-24,458cbdd,placement,,,,,,,"bash .ci/run with an empty HOME on a clean clone, with the ECO configuration's design and bench checks: PASS in 5 min 46 s"
release-1.4,2026-12-24,9cd30f8,sign-off,0.654,0.00,0.083,0,0,488328,"clean-clone make signoff: SIGNOFF PASS for dmr (31 passed, release 1.3 rebuilt) and dmr-eco (32 passed); signoff run --release PASS for both; 24 spares, 0 cells added, removed, resized or moved, 64 nets rerouted, 8 masks changed (mcon to met4); bypass 5.145 mW (10.6%), hold 1.255 mW (2.6%), workload 48.569 mW; power 79.76 mW; hand-off sets of 113 and 114 files (runs/release-1.4.rst)"
eco-equiv,2026-12-24,1dbf67b,equivalence,,,,,,,"make eco-equiv: no answer at 3,000 s (exit 2); ladder through the patched synthesis's stages left s_axi_rdata[7], the direct search the 16 bits of u_recon.sum_pixel; release 1.3's routed netlist proved against its RTL in 12 s"
ci-1.4-final,2026-12-24,8573468,placement,,,,,,,"bash .ci/run with an empty HOME on a clean clone after the release records and the pending-commit check: PASS in 5 min 52 s"
eco-equiv-long,2026-12-24,ca51845,equivalence,,,,,,,"make eco-equiv job run once by hand with 5,400 s on 6 threads: no answer (exit 2), as at 3,000 s"
trial-90,2026-12-24,8d642b2,placement,-1.38,-49.23,,,,,"first trial at 11.111 ns with the register port fix in synthesis only; worst classes: classifier window sums -0.956 ns, energy2 -0.785, cls_score to shrink -0.530 (runs/speed-90.rst)"
speed-90-f90,2026-12-24,8d642b2,sign-off (slack clocks electrical),0.378,,0.098,,,,"release 1.4's flow at 90 MHz: clocks FAIL (port skew 0.784 ns), skew 1.634 ns, 2 slew misses, rule 3 stub 356 (runs/speed-90.rst)"
speed-90-x3,2026-12-24,99ab5e9,sign-off (slack electrical),0.702,,0.080,,,,"ECO extraction with the kit's max and min rules and slew repair with a 20% margin at global route: electrical passes (runs/speed-90.rst)"
speed-90-x4,2026-12-24,1e6e22f,sign-off (slack clocks electrical),0.393,,0.027,,,,"clock tree plan, SRAM pin trials on shifted met3 rows, scan removal repair: slack, clocks and electrical pass; stub 216 (runs/speed-90.rst)"
speed-90-x5,2026-12-24,7a00349,sign-off,0.619,0.00,0.074,0,0,485760,"placement density 0.58: dmr-90 FAIL on mutants (25 of 30) and power 96.704 mW against 95.7; dmr FAIL on mutants; both listed in tb/pending; --record wrote runs/signoff.csv (runs/speed-90.rst)"
ci-2.0,2026-12-24,8342a4f,placement,,,,,,,"bash .ci/run with an empty HOME on a clean clone, with the register port's reset sweep and the COMMIT_APPLIED proofs: PASS in 7 min 16 s"
build-2.0-13103ee,2026-12-24,13103ee,sign-off,0.619,0.00,0.074,0,0,485760,"clean-clone make signoff in 41 min 26 s: SIGNOFF OPEN dmr-90 (29 passed; open: mutants 25 of 30, power 96.704 mW against 95.7) and dmr (30 passed; open: mutants); record passed; idle 59.206 mW, bypass 6.625 mW (11.19%), hold 2.41% at 90 MHz; sram reads 2.956 ns (estimate); not released (runs/speed-90.rst)"
ci-2.0-final,2026-12-24,3354f6d,placement,,,,,,,"bash .ci/run with an empty HOME on a clean clone after the build record: PASS in about 10 min"
extra-bench-mutants,2026-12-24,0d109b8,sign-off (lock design bench coverage mutants),,,,,,,"the whole-block register-port bench as an extra bench of dmr-90: bench 15 of 15, coverage pass, mutants 26 of 30 with u_regs.first_half inverted caught, 25 by the locked bench alone; the pending row dmr*:mutants:all had nothing under it and went (tests/axi/README.rst, runs/release-2.0.rst)"
power-trials,2026-12-24,0d109b8,sign-off (power),,,,,,,"five layout trials from build 13103ee (spare slack, priced random-test power at 1% and 3%, leaf clusters of 24, power recovery): 96.523 to 98.100 mW against 96.704, within the clock tree's spread; none taken (runs/speed-90.rst, Power at 90 MHz)"
power-gates,2026-12-24,0d109b8,sign-off (power slack clocks),0.681,,0.077,,,,"clock gates for 4,643 enable flip-flops after synthesis: 93.588 mW, but mean clk insertion 3.774 ns and skew 0.676 ns against 3.631 and 0.561; gates split by place arrived at 3.59 to 3.96 ns; not taken (runs/speed-90.rst, Power at 90 MHz)"
power-leaf-gates,2026-12-24,fa76dfd,sign-off (power slack clocks),0.588,,0.069,,,,"clock gates beside the leaf buffers after the tree for 3,697 enable flip-flops: 92.437 mW and latency 3.629 ns, but clock slew 268 ps at tt (limit 150) and skew 0.664 ns; with 1,413 flip-flops 95.949 mW and slew 216 ps; not taken (runs/speed-90.rst, Power at 90 MHz)"
build-2.0-f3881fa,2026-12-24,f3881fa,sign-off,0.619,0.00,0.074,0,0,485762,"clean-clone make signoff in 46 min 31 s: SIGNOFF PASS dmr (31 passed), SIGNOFF OPEN dmr-90 (30 passed; open: power 96.704 mW against 95.7); mutants 26 of 30 with the whole-block bench; --release FAIL for both on mutants (25 of 30 by the locked bench alone) and dmr-90 on power; layout figures equal 13103ee's; not released (runs/release-2.0.rst)"
ci-2.0-d4d3619,2026-12-24,d4d3619,placement,,,,,,,"bash .ci/run with an empty HOME on a clean clone, with the whole-block register-port bench as an extra bench (mutants pass) and make axi-top-check with its planted clear: PASS in 9 min 6 s"
power-window-gates,2026-12-24,e4ce65c,sign-off (power slack clocks),0.355,,0.092,,,,"root gates for the classifier windows' 2,184 registers: 95.582 mW, but port skew 0.657 ns at ss (limit 0.5) and skew 1.015 ns, the control's registers near the root 0.66 ns early; clock tree 979 cells (runs/speed-90.rst, Power at 90 MHz)"
power-window-leaf02,2026-12-24,e4ce65c,sign-off (power slack clocks),0.060,,0.080,,,,"the same with leaves balanced at 0.2 ns by clkbuf_8: 44 cells, 96.264 mW, skew 0.653 ns, port skew 0.281 ns; not taken"
power-window-sram-leaf03,2026-12-24,d650846,sign-off (power slack clocks),0.299,,0.077,,,,"window and SRAM port gates, leaves balanced at 0.3 ns by clkbuf_4 (14 cells): 93.055 mW, skew 0.466 ns, port skew 0.228 ns, mean clk insertion 3.371 ns at ss; taken"
power-window-sram-noleaf,2026-12-24,d650846,sign-off (power slack clocks),0.213,,0.082,,,,"the same netlist without the leaf balance: 92.983 mW, port skew 0.411 ns, skew 0.727 ns over the 0.561 ns target; not taken"
record-2.0-901567c,2026-12-24,901567c,sign-off,0.299,0.00,0.077,0,0,449497,"signoff run --record of both grades on the build of the trial power-window-sram-leaf03, whose synthesized netlist and routed DEF equal a clean clone's of 901567c byte for byte: SIGNOFF PASS dmr-90 (93.055 mW) and dmr (77.572 mW, setup 1.719 ns), 29 passed each, lock not applicable outside the clone; utilization 43.3%"
ci-2.0-81afbf3,2026-12-24,81afbf3,placement,,,,,,,"bash .ci/run with an empty HOME on a clean clone: FAIL in 8 min at check-spares-planted, whose removed island (the one nearest the most registers) no longer failed the distance item (farthest register 247.2 um); mended in 567c738"
ci-2.0-567c738,2026-12-24,567c738,placement,,,,,,,"bash .ci/run with an empty HOME on a clean clone: PASS in 8 min 6 s; the planted island (26) failed mix, distance and frozen"
build-2.0-1b0fd8d,2026-12-24,1b0fd8d,sign-off,0.299,0.00,0.077,0,0,449497,"clean-clone make signoff in 40 min 1 s: SIGNOFF PASS dmr-90 (31 passed; 93.055 mW) and dmr (31 passed; 77.572 mW); --release FAIL for both on mutants alone (25 of 30 by the locked bench); skew 0.466 ns, port skew 0.228 ns, mean clk insertion 3.371 ns; 35,136 cells, utilization 43.3%; check-spares-planted missed its island at this commit, passed with 567c738 (runs/release-2.0.rst)"
signoff-2.0-8585478,2026-12-24,8585478,sign-off,0.299,0.00,0.077,0,0,449497,"both signoff run commands of make signoff repeated on the clean build of 1b0fd8d from a checkout of 8585478 (later commits change no flow input): SIGNOFF PASS dmr-90 and dmr, 31 passed each"
ci-2.0-c5a0d4c,2026-12-24,c5a0d4c,placement,,,,,,,"bash .ci/run with an empty HOME on a clean clone: PASS in 7 min 53 s"
proofs-2.0-c5a0d4c,2026-12-24,c5a0d4c,RTL proofs,,,,,,,"on release 2.0's RTL: make change-proof NOT-EQUIVALENT in 13 s (s_axi_arready first; also at 8eab959), make change-sim FAIL on 6 of 6 seeds, two at the first ID read (0x444D5203 against 0x444D5202) and four at the ready outputs after the first reset, make recon-proof PASS in 290 s; the two mutant proofs INCONCLUSIVE (budget used up) after 1,218 and 1,270 s; tb/pending rows change-proof, change-sim and mutant-proofs"
gates-2.0-e7b38a4,2026-12-25,e7b38a4,RTL checks,,,,,,,"RTL of 4a4ae9c: make gating-sim (against a84e7d5) PASS on 6 seeds in 63 s and 24 seeds in 4 min 28 s (898 resets), gating-sim-mutant PASS, gate-check PASS with the window gates shut, gate-check-plant PASS, survivor-tests PASS (period bit on 1 of 6 seeds); change-sim FAIL 6 of 6 as listed; equivalence against a84e7d5 NOT-EQUIVALENT at the 16 SRAM clock pins, window gates alone (e4ce65c) INCONCLUSIVE after 1,516 s and 1,487 s (runs/speed-90.rst, Function of the gates)"
ci-2.0-e7b38a4,2026-12-25,e7b38a4,placement,,,,,,,"bash .ci/run with an empty HOME on a clean clone, now with the gate check and gating-sim: PASS in 10 min 29 s"
build-2.0-c984a92,2026-12-25,c984a92,sign-off,0.299,0.00,0.077,0,0,449497,"clean-clone make signoff in 44 min 14 s: SIGNOFF PASS dmr-90 and dmr (31 passed each, figures as build-2.0-1b0fd8d); synthesized netlist, tree DEF and final DEF equal byte for byte to 1b0fd8d's; --release FAIL for both on mutants alone (25 of 30, same survivors); planted checks, sram-derate, handoff and cell-classes passed (runs/release-2.0.rst, Repeat on c984a92)"
ci-2.0-101fa19,2026-12-25,101fa19,placement,,,,,,,"bash .ci/run with an empty HOME on a clean clone: PASS in 8 min 51 s"
ci-2.0-9e2b274,2026-12-25,9e2b274,placement,,,,,,,"bash .ci/run with an empty HOME on a clean clone, with the gate check in one loop: PASS in 9 min 9 s"
bench-speed-3585010,2026-12-25,3585010,bench,,,,,,,"the locked bench's three reply waits rewritten as loops on the reply counter: the 11 runs print the same lines, time stamps included, at 11.111 ns and take 12.3 s of CPU in place of 43.1 s (runs/bench-2.0.rst)"
bench-candidate-c5d93ff,2026-12-25,c5d93ff,bench,,,,,,,"make bench-candidate on tb/candidate.patch (sha256 c85c8aa2...) with the c984a92 release build: PASS in 524 s; mutants 28 of 30 (93.3%) and control 20 of 20 at both grades, survivors 4 and 9; coverage 100% lines, 97.305% branches; gatesim 24 of 24 at both grades; three survivor patches fail their runs (runs/bench-2.0.rst)"
rehearsal-2.0-c5d93ff,2026-12-25,c5d93ff,sign-off,0.299,0.00,0.077,0,0,449497,"release rehearsal: a copy of the lock folder with tb/candidate.patch applied to its tb/ files beside a clone of c5d93ff with it applied; signoff lock PASS (66 files); signoff run --release on the c984a92 build: SIGNOFF PASS dmr-90 and dmr (31 passed each), mutants 28 of 30 at both, 93.055 and 77.572 mW; 731 s for both side by side (runs/bench-2.0.rst)"
ci-2.0-4a671e7,2026-12-25,4a671e7,placement,,,,,,,"bash .ci/run with an empty HOME on a clean clone, with the candidate bench committed: PASS in 8 min 46 s; gating-sim and gating-sim-mutant print their own names"
ci-2.0-2b754c7,2026-12-25,2b754c7,placement,,,,,,,"bash .ci/run with an empty HOME on a clean clone: PASS in 8 min 33 s"
bench-candidate-e53e885,2026-12-25,e53e885,bench,,,,,,,"make bench-candidate repeated after its build command was shared with tests/axi: PASS in 616 s, 28 of 30 and control 20 of 20 at both grades, gatesim 24 of 24 at both"
ci-2.0-49787a6,2026-12-25,49787a6,placement,,,,,,,"bash .ci/run with an empty HOME on a clean clone: PASS in 9 min 54 s"
bench-candidate-locked-3585010,2026-12-25,3585010,bench,,,,,,,"make bench-candidate's survivor step on the locked bench (an empty candidate): FAIL, as it must, gaps passes period_bit11_stuck0 at 11.111 ns (runs/bench-2.0.rst)"
rehearsal-2.0-5c30bae,2026-12-25,5c30bae,lock,,,,,,,"first release rehearsal: FAIL before any check, the candidate's tb/pending hunk did not apply to the lock folder's own list; the row moved to tb/pending on main in c5d93ff (runs/bench-2.0.rst)"
port-reset-corner-c5d93ff,2026-12-25,c5d93ff,bench,,,,,,,"make port-reset-corner: FAIL at both periods on the case at clk edge 95, rst_n 0.3 clk after the edge on which axi_rst_n's release opens the port; ready outputs stay high until the next axi_clk edge; the case 2 clk edges later passes (runs/bench-2.0.rst)"
bench-candidate-badpatch-8b61d31,2026-12-25,8b61d31,bench,,,,,,,"make bench-candidate with CANDIDATE_PATCH naming a copy whose twelfth run is port_resetz: FAIL at both grades on the bench check, as it must (runs/bench-2.0.rst)"
ci-2.0-21b49ab,2026-12-25,21b49ab,placement,,,,,,,"bash .ci/run with an empty HOME on a clean clone after the review commits: PASS in 10 min 40 s"
port-reset-corner-256b10d,2026-12-25,256b10d,bench,,,,,,,"make port-reset-corner: PASS at both periods on the RTL with phase_seen held at 1 in the register port's reset; the same case failed on c5d93ff (runs/port-reset-phase.rst)"
axi-top-phase-0de9f28,2026-12-25,0de9f28,bench,,,,,,,"make axi-top-check: 144 and 288 cases pass at both periods; make axi-top-check-phase-plant: the planted phase_seen fails 108 of the 288 at both periods and none of the 144; dmr_regs.sv of 22ad1f1 fails the same 108 (runs/port-reset-phase.rst)"
build-2.0-256b10d,2026-12-25,256b10d,sign-off,0.232,0.00,0.083,0,0,465060,"clean-clone make signoff, stopped after 29 min 29 s: SIGNOFF FAIL dmr-90 on antenna (net1357 into an SRAM data pin, met4 side ratio 2030.40 against 400), clocks (205.76 ps at tt against 150 behind a clkbuf_4 balance leaf), goals (95.983 mW against 95.7) and record; 2,594 hold cells, 1,661 on scan inputs; dmr not run (runs/port-reset-phase.rst)"
trial-scan-branch,2026-12-25,256b10d,sign-off,0.412,0.00,0.097,0,0,454310,"256b10d's build from placement on with the chains kept to one clock branch each: signoff run dmr_90: 29 passed, record failed alone (95.627 mW); 783 hold cells; its final DEF equals that of the clean build of 986cfab byte for byte (runs/port-reset-phase.rst)"
ci-2.0-986cfab,2026-12-25,986cfab,placement,,,,,,,"bash .ci/run with an empty HOME on a clean clone, beside a layout build on the same cores: PASS in 14 min 39 s"
build-2.0-986cfab,2026-12-25,986cfab,sign-off,0.412,0.00,0.097,0,0,454307,"clean clone: the flow and make signoff's own checks in 20 min (floorplan, pins, scan, four-state, routed spares, equivalence, idle power at both periods: all PASS), final DEF equal to trial-scan-branch's; signoff run --record from the repository's root on that build: SIGNOFF PASS dmr-90 (30 passed; 95.627 mW, setup +0.412 ns) and dmr (30 passed; 79.715 mW, setup +2.490 ns), record not applicable while recording; mutants 26 of 30 at both; clock skew 0.685 ns over the project's 0.561 ns (tb/pending clock-skew); make handoff PASS (179 files); sram-derate: reads fail from a late derate of 7.569 (runs/port-reset-phase.rst)"
release-2.0-986cfab,2026-12-25,9cc60d0,sign-off,0.412,0.00,0.097,0,0,454307,"signoff run --release of both configurations on the clean build of 986cfab from a checkout of 9cc60d0: SIGNOFF FAIL dmr-90 and dmr on mutants alone (25 of 30 by the locked bench, bar 85%); record passed (runs/port-reset-phase.rst)"
build-2.0-9cc60d0,2026-12-25,9cc60d0,sign-off,0.412,0.00,0.097,0,0,454307,"clean-clone make signoff beside the lock folder in 54 min 8 s: SIGNOFF PASS dmr-90 and dmr, 31 passed each, lock and record included; final DEF equal byte for byte to 986cfab's build (runs/port-reset-phase.rst)"
ci-2.0-dd7dadc,2026-12-25,dd7dadc,placement,,,,,,,"bash .ci/run with an empty HOME on a clean clone: PASS in 14 min 13 s"
build-2.0-598d3d3,2026-12-25,598d3d3,routing,0.412,0.00,0.097,0,0,454307,"clean clone, make gds check-floorplan in 4 min 17 s after the shared clock-path walk and the restored chain guard: synthesized netlist, tree DEF and final DEF equal byte for byte to 986cfab's build; floorplan check PASS; figures are 986cfab's sign-off (runs/port-reset-phase.rst)"
ci-2.0-86f4f81,2026-12-25,86f4f81,placement,,,,,,,"bash .ci/run with an empty HOME on a clean clone: PASS in 13 min 50 s"
