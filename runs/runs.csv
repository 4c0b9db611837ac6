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
