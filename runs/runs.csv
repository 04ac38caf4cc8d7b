run,date,level,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,cells,note
synth-1,2026-12-20,emi_lane,46c8468,synthesis,0.16,0.00,,,,687532,43375,"first synthesis of the complete lane RTL (working tree), MAX_POINTS 256; slack is the synthesis estimate; estimate was 19,000 cells"
synth-1,2026-12-20,emi_scan,46c8468,synthesis,0.02,0.00,,,,220697,10583,"first synthesis of the top, lane as a black box; estimate was 13,000 cells"
synth-2,2026-12-20,emi_lane,46c8468,synthesis,0.09,0.00,,,,672807,42453,"MAX_POINTS 128: 2% fewer cells and 2% less cell area (three SRAMs, not four), so 256 stays"
place-lane-1,2026-12-20,emi_lane,d1a17ea,detailed placement,0.409,0.00,-0.715,,,,,"first placement on the outline from measured areas (1108.80 x 1651.86 um); hold before the clock tree"
place-top-1,2026-12-20,emi_scan,d1a17ea,detailed placement,-3.908,-3532.93,-0.651,,,,,"flow view: test_mode timed on clk into the register domain's clear pins"
place-top-2,2026-12-20,emi_scan,d1a17ea,detailed placement,-1.365,-3.52,-0.622,,,,,"flow view: scan_en at u_lane3; sign-off view -0.016 at u_lane3/rst_n"
place-top-3,2026-12-20,emi_scan,d1a17ea,detailed placement,0.286,0.00,-0.534,,,,,"reset stations in the corridor; scan_en given four cycles in the flow"
equiv-1,2026-12-20,emi_lane,d1a17ea,global placement,,,,,,,,"no answer after 4 min; with x free, clock gates as enables and the reset named, equal in 15 s"
synth-3,2026-12-20,emi_lane,2e6cbb9,synthesis,0.24,0.00,,,,770351,46950,"clock gates on every enable set that pays: 961 gates on 7403 of 7469 enable bits"
synth-3,2026-12-20,emi_scan,2e6cbb9,synthesis,0.09,0.00,,,,222745,10634,"test_mode given an input delay: 180 gates on 1309 of 2228 enable bits, was 64 on 483"
ci-1,2026-12-20,emi_lane,2e6cbb9,detailed placement,0.319,0.00,-0.701,,,923931,53068,"CI passed; outline 1135.20 x 1685.88 um, utilization 55.7%; hold before the clock tree"
ci-1,2026-12-20,emi_scan,2e6cbb9,detailed placement,0.482,0.00,-0.559,,,289752,13661,"CI passed, on the lane's abstract; utilization 53.7% over the whole core"
route-lane-1,2026-12-20,emi_lane,e1110c6,GDS and sign-off,-0.076,-0.076,-0.078,3 gcell edges over adjusted capacity with free tracks,0 router; DRC not counted,,,"-max_skew 0.08; sign-off FAIL: setup at slow, hold at fast on 29 stream inputs, bench macro list, unread test_mode; run stopped in the extra DRC rules"
route-lane-2,2026-12-20,emi_lane,0cc44b2,GDS and sign-off,0.421,0.00,0.120,6 gcell edges over adjusted capacity with free tracks,0,978087,57361,"-max_skew 0.05, slew and load margins, repair on extracted routes; insertion 1.464 ns mean, sign-off skew 0.264 ns; sign-off FAIL on mutants (76.7%) and the missing record row only"
route-top-1,2026-12-20,emi_scan,0cc44b2,GDS and sign-off,0.948,0.00,0.168,581 gcell edges over adjusted capacity with free tracks,0 router; 461 NW.b1,342056,17212,"clock trunk along the corridor; flow's extraction; sign-off ended in DRC: NW.b1 at the turned memories, lane LVS not yet signed, reg_wdata[31:16] unread"
route-lane-3,2026-12-20,emi_lane,0cc44b2,GDS and sign-off,0.209,0.00,0.130,7 gcell edges over adjusted capacity with free tracks,0,979077,57662,"a diode on each of the 372 input nets at its pin; insertion 1.450 ns mean, sign-off skew 0.184 ns; every check passed, FAIL only on two stale pending rows, since removed; first record row"
route-top-2,2026-12-20,emi_scan,0cc44b2,GDS and partial sign-off,0.873,0.00,0.167,250 gcell edges over adjusted capacity with free tracks,0 router,342096,17235,"3 um halo at the top's memories, lane obstructions opened at its pins alone; lane pins 1.158 ns mean, top registers 2.394 ns against the lanes' 2.479 ns; flow's extraction; DRC not run"
signoff-lane-4,2026-12-20,emi_lane,e02180e,sign-off,0.209,0.00,0.130,as route-lane-3,0,979077,57662,"SIGNOFF PASS; skew 0.184 ns, IR drop 0.06%, 61.1 mW; extra DRC rules and density not run"
eco-top-1,2026-12-20,emi_scan,74f157a,ECO on the routed top,,,,,,,,"a buffer between rst_n and the reset synchronizer, which port buffering leaves out: 1 cell, 2 nets routed again, no antenna fault"
signoff-top-1,2026-12-20,emi_scan,74f157a,sign-off,0.899,0.00,0.155,as route-top-2,8192 metal1_pin_Offgrid,342105,17236,"FAIL drc, lvs, levels: the lane's GDS was streamed again after its own run, so sign-off read the kit's 64x64 memories inside the lanes (their pin shapes are off the 5 nm grid); electrical passes with the rst_n buffer"
freeze-1,2026-12-20,emi_scan,4cd6c4c,global route,,,,694 gcell edges short of tracks,,,,"working tree with only the outline derived again at RTL freeze; hold repair had pulled the lanes' input buffers up to 730 um inside, the top buffered the loaded hops in the corridor and global route failed at the channels"
route-lane-4,2026-12-20,emi_lane,446daa0,GDS,0.47,0.00,0.15,0 gcell edges short of tracks,0,990407,58108,"frozen outline 1157.28 x 1716.12 um, port buffers kept at their pins; flow's extraction"
route-top-3,2026-12-20,emi_scan,446daa0,GDS,1.04,0.00,0.15,277 gcell edges over adjusted capacity with free tracks,0,345133,17333,"30.24 um south margin and no rows in the channels: 996 of 996 hop wires straight on Metal3 (992 jogged before); flow's extraction"
signoff-lane-5,2026-12-20,emi_lane,6ec7311,sign-off,0.149,0.00,0.138,as route-lane-4,0,990407,58108,"SIGNOFF PASS, recorded; skew 0.175 ns, insertion 1.453 ns, IR drop 0.095%, 65.2 mW; mutants 26 of 30 and 19 of 20"
signoff-top-3,2026-12-20,emi_scan,6ec7311,sign-off,1.029,0.00,0.115,as route-top-3,0,345133,17333,"SIGNOFF PASS on the lane run signoff-lane-5; 281.9 mW with the lanes, IR drop 0.079%; lane clk pins 1.10 to 1.25 ns with sign-off's extraction"
route-top-4,2026-12-20,emi_scan,536a7e3,GDS,,,,,0,,,"trunk branches from the middle on their own corridor row: lane clk pins 1.15 to 1.18 ns with sign-off's extraction, was 1.10 to 1.25"
flat-1,2026-12-20,both,536a7e3,own checks,0.148,0.00,0.049,,,,,"flat timing func slow and fast, lanes within budgets; insertion 2.909 ns, skew 0.600 ns derated and 0.340 ns nominal; hold buffers 3.29%; utilization 52.03%; bus table 996 straight hop wires; scan flush, alignment and reset states pass on the final netlists"
signoff-top-4,2026-12-20,emi_scan,536a7e3,sign-off,1.035,0.00,0.157,as route-top-4,0,345175,17360,"SIGNOFF PASS on signoff-lane-5, recorded; 281.9 mW with the lanes, IR drop 0.079%; lane clk pins 1.15 to 1.18 ns"
release-1,2026-12-20,both,0de376c,make signoff from a clean checkout,1.035,0.00,0.157,,0,,,"both levels to GDS, lane SIGNOFF PASS, top SIGNOFF PASS, every own check passed, figures equal to signoff-lane-5, signoff-top-4 and flat-1; 56 min 35 s"
synth-4,2026-12-21,emi_scan,96bff60,synthesis,0.19,0.00,,,,235617,10100,"clock gates from registered enables: 330 gates on 2492 bits, 88 bits in small sets, none late or untimed (827 late at synth-3); slack is the synthesis estimate of the layout; equivalence with the RTL EQUIVALENT"
balance-1,2026-12-21,emi_scan,429c2f4,GDS and partial sign-off,0.985,0.00,0.133,53 gcell edges over adjusted capacity with free tracks,0,343651,17142,"RTL of 536a7e3; top's branch balanced to the routed lane's insertion at its pin slew and trimmed on extracted wires in the ECO; top registers 2.661 against the lanes' 2.626 to 2.651 ns; skew 0.465 ns derated and 0.200 nominal at slow; flat hold +0.131 at fast; sign-off slack, clocks, parasitics, electrical, routing and antenna only"
views-1,2026-12-21,emi_scan,26408b0,hand-off views,,,,,,,,"layout of 536a7e3; LEF and Liberty (slow, fast, typ) of the top from both netlists with sign-off's parasitics; port timing within 2% or 20 ps of the flat run in func and shift at slow and fast but the hold of reg_wdata[13] at slow (-23 ps, its buffer 0.79 mm from the pin); lane views 0.19 ns off, the flow's extraction 0.90 ns off"
decks-1,2026-12-21,emi_lane,536a7e3,kit's whole DRC deck,,,,,0 main and extra; 43 density,,,"lane GDS of signoff-lane-5 with the extra and density rules: main and extra rules clean; density markers only (Mn.j, MnFil.h, TMn.c), the GDS holding no metal fill; 31 min"
route-top-5,2026-12-21,emi_scan,5aef8eb,GDS,,,,,0,340877,15957,"RTL of synth-4; 314 port buffers kept at their pins; ECO evens the trunk halves (two tap buffers) and trims the top's branch on extracted wires (one sg13g2_buf_8)"
signoff-top-5,2026-12-21,emi_scan,5aef8eb,sign-off,0.969,0.00,0.138,as route-top-5,0,340877,15957,"FAIL only on levels (the lane's run predates the top's RTL change) and record (synth cells, endpoints and wire length moved over 2%); every other check passed; 277.5 mW with the lanes, the top's clock power 5.82 mW (6.99 at signoff-top-4), IR drop 0.079%; mutants 27 of 30 and 19 of 20; bench files of the working tree"
flat-2,2026-12-21,both,5aef8eb,own checks,0.148,0.00,0.138,,,,,"flat timing func and shift on signoff-lane-5 and signoff-top-5, lanes within budgets; insertion 3.011 ns, skew 0.483 ns derated and 0.207 ns nominal; top 0.003 ns before the lanes' mean, lane clk pins within 0.035 ns; hold buffers 3.32%; utilization 51.96%; IR sum 0.169% on each rail; chains 16 and 17 hold 2822 and 595"
mutants-2,2026-12-21,emi_lane,720764f,"sign-off design, bench, coverage, mutants",,,,,,,,"27 of 30 over all modules and 20 of 20 in control logic; lane 29 caught by detector_bands (a dwell whose average coefficient the model found), 101 by SKIPPED; 13 and 21 proved equal at their module's ports (make proofs); 6 survives on argument; coverage 99.6% lines, 97.5% branches; bench 11.4 s"
mutants-2,2026-12-21,emi_scan,720764f,"sign-off design, bench, coverage, mutants",,,,,,,,"27 of 30 over all modules and 20 of 20 in control logic; 105 caught by lane_disable through SKIPPED, 17 proved equal at its module's ports; 18 and 23 survive on argument (configuration order); coverage 99.2% lines, 97.8% branches; bench 19.1 s"
signoff-lane-6,2026-12-21,emi_lane,61ffc35,sign-off,0.149,0.00,0.138,as route-lane-4,0,990407,58108,"SIGNOFF PASS with --record on the top's new RTL in the bench; 65.2 mW, IR drop 0.095%; mutants 27 of 30 and 20 of 20"
signoff-top-6,2026-12-21,emi_scan,61ffc35,sign-off,0.969,0.00,0.138,as route-top-5,0,340877,15957,"SIGNOFF PASS with --record on signoff-lane-6; 277.2 mW with the lanes, IR drop 0.079%; mutants 27 of 30 and 20 of 20"
views-2,2026-12-21,emi_scan,21df508,hand-off views,,,,,,,,"views of route-top-5 on signoff-lane-6 and signoff-top-6: every port within 2% or 20 ps of the flat run in func and shift at slow and fast, worst 12.5 ps (slow clock-to-output of reg_rdata[5])"
release-rc1,2026-12-21,both,e46b8b2,make signoff from a clean checkout,0.969,0.00,0.138,,0,,,"lane SIGNOFF PASS and top SIGNOFF PASS with --release, metal fill in both GDS, every own check passed, 57 min; but the landing checks of the commit failed: scan chain 17 ended on a synchronizer's first stage (floorplan and scan check), so the release was made again from 0de2645"
fill-1,2026-12-21,emi_lane,21df508,GDS with metal fill and the kit's whole deck,0.149,0.00,0.138,,0 main and extra; 1 density,990407,58108,"metal fill in the lane's GDS (scripts/metal_fill.py): Metal1 to Metal5 36.39% to 38.05%, TopMetal1 39.81%, no TopMetal2 under the top's straps; only TM2.c left (was 39 density markers); whole sign-off SIGNOFF PASS with the figures of signoff-lane-5; deck 41 min"
fill-1,2026-12-21,emi_scan,0de2645,GDS with metal fill and the kit's whole deck,,,,,0 main and extra; 1 density,,,"route-top-4 and then route-top-6 with the filled lanes and the top's own fill: Metal1 to Metal5 38.59% to 40.74%, TopMetal1 39.11%, TopMetal2 27.62%; only AFil.g left (Activ 34.76%, not filled; was 214 density markers); deck 30 min"
route-top-6,2026-12-21,emi_scan,0de2645,GDS,,,,,0,,,"route-top-5 with no scan chain ending on a synchronizer's first stage; trunk halves even without tap buffers (lane clk pins 1.246 to 1.254 ns by the router's extraction), no trim buffer"
release-1.0,2026-12-21,both,5186d70,make signoff from a clean checkout,0.960,0.00,0.159,,0,342219,16340,"release 1.0, tag v1.0: lane SIGNOFF PASS and top SIGNOFF PASS with --release, metal fill in both GDS, hand-off views, bus table equal to the database, every own check passed but correlate-views (24 hold figures of the register domain's inputs at slow 20.3 to 20.5 ps against 20 ps); flat setup +0.148, hold +0.138 ns; skew 0.448 ns derated; 56 min"
gate-sdf-1,2026-12-21,both,5186d70,gate-level simulation with SDF,,,,,,,,"release-1.0's netlists with SDF from sign-off's parasitics at slow and fast: lane (one dwell at 64, 128 and 256 points), block (both reset orders, register writes and reads, one dwell through the merge) and scan shift and capture at 25 MHz all passed, no timing-check message; 798 s with four runs at a time"
fill-2,2026-12-21,both,5186d70,timing with fill and the whole deck on the top,-0.005,,0.063,,0 on the top,,,"release-1.0's layouts: fill as grounded metal took the lane's setup from +0.149 to -0.004 ns and the flat run's to -0.005 ns (4 endpoints), hold stayed positive (+0.063 ns flat at fast); Activ and GatPoly fill at the top took Activ from 34.76% to 36.41% and the top's whole deck passed with no marker"
spares-1,2026-12-21,emi_lane,946ac02,sign-off,0.293,0.00,0.140,,0,1006524,59277,"spare pool of 54 clusters (1,188 spare cells, 432 ties) over the lane's core; SIGNOFF PASS before fill-2's allowance in the ECO stage; 65.6 mW"
spares-1,2026-12-21,emi_scan,946ac02,GDS,,,,,0,,,"spare pool of 28 clusters (616 spare cells, 224 ties) in the top column, the 16 revision tie cells kept, a buffer at the reg_clk pin"
signoff-lane-8,2026-12-21,emi_lane,d4b88b6,sign-off,0.576,0.00,0.140,,0,1006524,59277,"SIGNOFF PASS with --record on spares-1 with the lane's ECO at 15% more capacitance for fill (5 cells sized); 65.6 mW, IR drop 0.202%; mutants 27 of 30 and 20 of 20"
signoff-top-8,2026-12-21,emi_scan,a7c0778,sign-off,1.080,0.00,0.124,,0,351021,16914,"SIGNOFF PASS with --record on signoff-lane-8, top GDS with Activ and GatPoly fill; 279.6 mW with the lanes, IR drop 0.080%; mutants 27 of 30 and 20 of 20"
views-3,2026-12-21,emi_scan,a7c0778,hand-off views,,,,,,,,"views of signoff-top-8's layout, with a buffer at the reg_clk pin: every port within 4.2 ps of the flat run in func and shift at slow and fast (release-1.0: 24 holds at slow 20.3 to 20.5 ps off)"
decks-2,2026-12-21,both,a7c0778,the kit's whole deck with fill,,,,,"lane 1 (TM2.c), top 0",,,"make decks on the layouts of signoff-lane-8 (release-1.1's lane) and signoff-top-8: main, extra and density rules; the top passed with no marker (Activ 36.53%, GatPoly 21.71%, 1,898 s), the lane left TM2.c alone (TopMetal2 at 0%, the top's over the lanes; 1,962 s)"
decks-3,2026-12-21,emi_scan,15a9d5d,the kit's whole deck with fill,,,,,0,,,"make decks' top run on the layout of release-1.1 (its clean build, GDS digest equal to the release's): main, extra and density rules passed with no marker; Activ 36.53%, GatPoly 21.71%, TopMetal2 27.62%; 2,403 s"
release-1.1,2026-12-21,both,15a9d5d,make signoff from a clean checkout,0.576,0.00,0.126,,0,352233,16864,"release 1.1: lane SIGNOFF PASS and top SIGNOFF PASS with --release, spare cells and revision ties, fill with Activ at the top; every own check passed, fill-timing (setup with fill lane +0.349, top +0.974, flat +0.487 ns) and gate-sdf (14 runs) among them; views within 4.2 ps; 279.7 mW; exit status 0 in 5,981 s with 14 sign-off jobs"
signoff-top-9,2026-12-21,emi_scan,b952b18,sign-off,0.987,0.00,0.149,,0,352233,16864,"SIGNOFF PASS with --record on the top of a clean build (the release-1.1 top), with signoff-lane-8's passing run on the same lane GDS; 279.7 mW"
counters-1,2026-12-21,emi_scan,3bd25b9,unit bench and proofs,,,,,,,,"counter saturation: unit bench (Verilator and the simulator, seeds 1 to 3) and seven k-induction proofs passed on revision 0x02 and failed on release 1.1's modules; make counter-saturation counter-saturation-bad 52 s"
metal-eco-1,2026-12-21,emi_scan,0fef6cd,metal change on release 1.1's routed top,1.02,0.00,,0,0,352233,16864,"flow variant metal_eco: 99 spares (36 or2, 28 nand4, 9 and2, 8 buf, 7 nand2, 7 nor4, 2 inv, 2 dfrbpq) in 19 clusters and the revision ties of bits 0 and 1; 320 nets routed again, no router violation, no antenna; slack is the flow's final report (release 1.1's +1.02 ns); first mappings -0.32 and -0.53 ns on skipped_low"
signoff-lane-9,2026-12-21,emi_lane,0fef6cd,sign-off,0.576,0.00,0.140,,0,1006524,59277,"SIGNOFF PASS with --release on the lane rebuilt from committed files on a new machine; every figure equal to signoff-lane-8's; 65.58 mW"
signoff-top-10,2026-12-21,emi_scan,0fef6cd,sign-off,0.961,0.00,0.149,,0,352233,16864,"SIGNOFF PASS with --record on the patched top (release 1.2's layout) with signoff-lane-9's passing run; frozen: base layers, pins, pin order and outline unchanged against release 1.1's top, 346 nets rerouted; equiv against the synthesis of the current RTL; 279.71 mW. An earlier run on the first reset hookup failed electrical on one net of nine loads"
decks-4,2026-12-21,emi_scan,449edbd,the kit's whole deck with fill,,,,,0,,,"make decks' top run on the patched top of release 1.2's layout (the same GDS as the release build): main, extra and density rules passed with no marker; 3,432 s beside other runs"
release-1.2,2026-12-21,both,449edbd,make signoff from a clean checkout,0.576,0.00,0.125,,0,352233,16864,"release 1.2: lane SIGNOFF PASS and top SIGNOFF PASS with --release, the top being release 1.1's base layers rebuilt from 15a9d5d with revision 0x02 in metal (frozen: 4 of 4); every own check passed, fill-timing (setup with fill lane +0.349, top +0.714, flat +0.487 ns) and gate-sdf (14 runs) among them; views within 4.2 ps; 279.7 mW; GDS of both levels byte-identical to the working build's; exit status 0 in 10,504 s with 10 sign-off jobs beside other runs"
power-1,2026-12-21,both,449edbd,power breakdown,,,,,,,,"sign-off's power tables of release-1.2 split by class, unit and register group (scripts/power_breakdown.py): 279.71 mW, of which the shift-register delay lines of FFT stages 3 to 6 take 19.2 mW a lane with their clock tree, clocked in 99.8% of the cycles"
signoff-lane-10,2026-12-21,emi_lane,588f2ab,sign-off,0.657,0.00,0.137,,0,1036608,62604,"SIGNOFF PASS with --record on the lane with circular FFT delay lines and spare scan flip-flops on the chains; 51.47 mW (65.58 in release 1.2); mutants 27 of 30 and 20 of 20 with the survivors of release 1.2"
signoff-top-11,2026-12-21,emi_scan,89842c3,sign-off,0.812,0.00,0.158,,0,361681,,"all checks passed on the new base layers (revision 0x03, lane 0's budget bounds) but levels, which found the lane's RTL changed after signoff-lane-10 by an elaboration check alone (netlist unchanged); 222.87 mW with the four lanes; figures recorded"
budgets-1,2026-12-21,emi_scan,89842c3,flat timing,0.653,0.00,0.137,,,,,"lane 0's budget margins: output_min at fast 0.016 ns in release-1.2, 0.507 ns with the result bound; input_max at slow -0.012 ns on the first 1.3 layout, 0.290 ns with the input bound; skew 0.621 ns derated"
power-2,2026-12-21,both,588f2ab,power breakdown,,,,,,,,"the circular FFT delay lines: lane 65.58 to 51.47 mW (flip-flops 31.19 to 20.98, clock tree 17.29 to 13.54, logic 7.08 to 7.98 mW), block 279.71 to 222.87 mW on the workload at typical, from signoff-lane-10 and signoff-top-11"
release-1.3,2026-12-22,both,d2ae081,make signoff from a clean checkout,0.653,0.00,0.137,,0,361681,17783,"release 1.3: lane SIGNOFF PASS and top SIGNOFF PASS with --release, lock included; every own check passed, fill-timing (setup with fill lane +0.355, top +0.681, flat +0.351 ns) and gate-sdf (14 runs) among them; views within 4.2 ps; 222.9 mW; GDS of both levels byte-identical to the working build's; exit status 0 in 7,705 s. A first attempt on 1d5fd68 was stopped when the whole deck found the lane's Metal3 to Metal5 global density under 35%"
decks-5,2026-12-22,both,d2ae081,the kit's whole deck with fill,,,,,1,,,"make decks' runs on the working build, whose GDS of both levels is byte-identical to release-1.3's: the lane leaves TM2.c alone (3,250 s); the top's density rules leave no marker (Metal1 to Metal5 38.7% to 44.0%, Activ 36.74%), its extra rules had not finished after two hours beside the release run. The first lane run, on the fill of 1d5fd68, also failed M3.j, M4.j and M5.j (34.4%, 32.7%, 34.8%)"
decks-6,2026-12-22,emi_scan,d2ae081,the kit's whole deck with fill,,,,,0,,,"release 1.3's top GDS (the build of d2ae081, SHA-256 107ef166...) through the main, extra and density rules with nothing beside it: drc 3 of 3 items passed in 2,393 s, no marker; the lane's part is its own run (decks-5, TM2.c alone)"
timing-1,2026-12-22,both,9b77e67,timing of release 1.3's layout at 6.666 ns,-0.181,-1.663,0.137,,,,,"sign-off's timing under emi_lane_150 and emi_scan_150 on the build of d2ae081: lane -0.177 ns (4 endpoints), top -0.022 ns (2); flat -0.181 ns (21); with fill lane -0.479, top -0.153, flat -0.483 ns; every lane within its new budgets (lane 0 input_max +0.290 ns); bus table 59 hops met, smallest setup 0.298 ns; causes by the timing survey: logic depth in the twiddles, butterflies, window and magnitude, wire at stage 1's SRAM line and the reset tree, clock skew at the SRAM reads"
signoff-lane-11,2026-12-22,emi_lane,e98225a,sign-off,0.235,0.00,0.134,,0,1052400,,"SIGNOFF PASS with --record under emi_lane_150 (trial c): twiddles in one cycle, synthesis at 0.65 ns of setup uncertainty, registered read words of the delay lines; 59.77 mW; with fill +0.105 ns (res_out_ack to the result station's clock gates), +0.257 ns inside the lane; mutants 27 of 30 and 19 of 20, survivors 6, 12, 21 and 109"
signoff-top-12,2026-12-22,emi_scan,e98225a,sign-off,0.162,0.00,0.154,,0,364310,,"SIGNOFF PASS with --record under emi_scan_150 (trial f) with signoff-lane-11's run: 30 um pin channels in the top column, 258.69 mW with the four lanes; with fill +0.112 ns (res_ready to the result buffer's read enables); survivors 17, 18, 20 and 23"
power-3,2026-12-22,both,81b200a,power breakdown,,,,,,,,"the 150 MHz grade on the workload at typical: block 258.69 mW (release 1.3 222.87 mW, 250.76 mW scaled to 150 MHz), lane 59.77 mW, the top's own 19.62 mW; 512 new register bits (the delay lines' read words); trial b's two-cycle twiddles had drawn 66.14 mW a lane"
release-1.4-a,2026-12-22,both,90519ca,make signoff from a clean checkout (stopped),0.240,0.00,0.122,,,,,"both levels built byte-identical to the working build (lane f94d6f13..., top 4dfd23d1...); the lane's sign-off passed 28 checks and failed record (wire_length_um 3.1928e+06 against 3.2702e+06 recorded from the layout before the scan output budget of 4.6 ns); stopped in the top's sign-off. The same layouts' timing with fill, on the working build: top -0.019 ns and flat -0.018 ns (read_taken to clockgate$_312), lane +0.098 ns"
decks-7,2026-12-22,emi_lane,90519ca,the kit's whole deck with fill,,,,,1,,,"the 150 MHz lane's GDS (f94d6f13..., as built by release-1.4-a): TM2.c alone, 2,946 s"
signoff-lane-12,2026-12-22,emi_lane,edad955,sign-off,0.240,0.00,0.122,,0,1044000,,"SIGNOFF PASS with --record under emi_lane_150 on the lane of release-1.4-a (scan outputs held to 4.6 ns); 59.44 mW; with fill +0.098 ns"
signoff-top-13,2026-12-22,emi_scan,edad955,sign-off,0.357,0.00,0.146,,0,356890,,"SIGNOFF PASS with --record under emi_scan_150 with signoff-lane-12's run, the top's routed repair at +0.45 ns; 257.23 mW with the four lanes; with fill +0.045 ns, flat +0.046 ns; an earlier run of the same top started before the lane's run had ended and failed levels, counting the lanes by their Liberty power alone. The top's whole deck was started and stopped unfinished"
handoff-1,2026-12-22,both,9cc3ccf,make signoff from a clean checkout,0.240,0.00,0.122,,0,,,"hand-off constraints written with SIGNOFF_MODE per mode (func files hold scan_en at 0; the flow's scan_en multicycle paths, reg_clk delays and false paths are gone), the lane's hand-off Liberty views from the same func constraints (no scan_en arcs, other arcs within 0.21 ps); GDS byte-identical to 1bf9ab5's (lane f94d6f13..., top dcea413e...); both levels SIGNOFF PASS with --release (lane +0.240 ns, top +0.357 ns, 257.23 mW); exit status 2 in 8,827 s, because the summed IR drop check expected the report name emi_lane (mended in 0bd8612, then 0.159% VDD and 0.152% VSS on the same output); every other own check passed"
decks-8,2026-12-22,emi_scan,9cc3ccf,the kit's whole deck with fill,,,,,0,,,"the 150 MHz top's GDS as handoff-1 built it (dcea413e..., identical to signoff-top-13's): 862 rules with the extra and density rules, no marker, 2,831 s at 4 jobs beside another make signoff; the lane's GDS is that of decks-7 (f94d6f13..., TM2.c alone)"
handoff-2,2026-12-22,both,6562b85,make signoff from a clean checkout,0.240,0.00,0.122,,0,,,"exit status 0 in 8,398 s: both levels SIGNOFF PASS with --release, every own check passed (summed IR drop 0.159% VDD, 0.152% VSS); GDS and hand-off files byte-identical to handoff-1's but the top folder's six sign-off SPEF files, whose *DATE line differs"
units-1,2026-12-23,emi_lane,e07018b,unit testbenches,,,,,,,,"two one-line edits (lane_frame_output merge, lane_detector average complement) pass the top-level testbench (sign-off bench 13 of 13 on each edited copy) and fail the lane unit testbenches (front128_stress 1 error at MAX_POINTS 128, front_event_queue 84 at 256; back band_b 2 of 130 words, band_cd 2, band_b_real 25); front-test, front-bad, back-test and back-bad pass in 81 s and join the landing checks"
