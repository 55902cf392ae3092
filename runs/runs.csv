run,date,commit,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,area um2,note
place-01a,2026-12-24,5e566a5,global placement,,,,,,,stopped while grouping scan flops by clock (can't read scanindex); RTL not yet committed
place-01b,2026-12-24,eeb32ce,detailed placement,,,,,,,PSM-0069: the row under the keep-out had no supply vias
place-01c,2026-12-24,eeb32ce,detailed placement,,,,,,,check_setup counted the three synchronizer inputs as unconstrained
place-01d,2026-12-24,eeb32ce,detailed placement,,,,,,,all_fanout is not an OpenROAD command
place-02a,2026-12-24,f454c93,global route,0.093,0,-0.002,0,,27945,flow view with scan_en timed read -1.686/-9429.351; figures are the committed SDC's
place-02b,2026-12-24,abf031a,global route,0.071,0,-0.004,0,,27959,keep-out check flagged 111 end caps at the box's west edge; check rewritten
place-02c,2026-12-24,abf031a,global route,0.071,0,-0.004,0,,27959,every floorplan item passes; GR WNS 0.116; not routed so no DRC count
place-03,2026-12-24,a1944b6,global route,0.069,0,-0.005,0,,27958,scan_out tie buffers removed before timing; scan shift passes on all 20 chains
cts-01a,2026-12-24,cbb71d6,clock tree,,,,,,,dbBox has no xCenter; stopped while reconnecting the SRAM clock pins
cts-01b,2026-12-24,cbb71d6,clock tree,,,,,,,clk_reg port net looked up through get_nets (STA-0100); SRAM pins on delay-buffer nets at 66 ps
cts-01c,2026-12-24,cbb71d6,clock tree,,,,,,,new clk_reg buffer not found by name; clk flops up to 459.5 ps
cts-01d,2026-12-24,cbb71d6,setup repair,-0.611,-276.813,,,,,six SRAMs on one leaf up to 150 um away (1825 ps at u_sram_odd); repair stopped at -0.569
cts-01e,2026-12-24,cbb71d6,clock tree,,,,,,,SRAM leaf search ran out of ungated leaves after bank 2
cts-02a,2026-12-24,c413fe9,clock tree,,,,,,,SRAM clock pins left on clk; tree only; clk flops 394 to 524 ps (mean 464); SRAM pins 433 to 513 ps; 77 delay buffers; 4943 hold endpoints under 10 ps at FF before clk_reg balance
cts-02b,2026-12-24,c413fe9,clock tree,,,,,,,as cts-02a with -balance_levels; tree identical
cts-02c,2026-12-24,c413fe9,clock tree,,,,,,,as cts-02a with sink clusters of 30 within 100 um; flops 394 to 524 ps
cts-02d,2026-12-24,c413fe9,clock tree,,,,,,,no sink clustering; flops 386 to 548 ps (mean 499)
cts-02e,2026-12-24,c413fe9,clock tree,,,,,,,as cts-02a with -delay_buffer_derate 0; tree identical
cts-02f,2026-12-24,c413fe9,clock tree,,,,,,,sink clusters of 12 within 40 um and buffers every 40 um; flops 395 to 534 ps
cts-02g,2026-12-24,c413fe9,hold repair,0.011,0.000,-0.031,,,,setup -0.002 before repair; clk_reg balanced with 4 HB4xp67 and 2 BUFx2; hold repair stopped by RSZ-0060 at 13603 buffers
cts-02h,2026-12-24,c413fe9,clock tree,-0.008,-0.008,-0.040,,,29886,as cts-02g with a 40% buffer limit; 17950 hold buffers and hold still short at both corners; 61% utilization; kept as cts.odb
cts-02i,2026-12-24,c413fe9,clock tree,,,,,,,tree only with -no_insertion_delay; no delay buffers; flops 323 to 551 ps; SRAM pins 311 to 396 ps; 3540 hold endpoints under 10 ps at FF
cts-02j,2026-12-24,c413fe9,clock tree,,,,,,,as cts-02i through the full script; stopped after the tree (STA-0341) because the script was edited while it ran
cts-02k,2026-12-24,c413fe9,clock tree,-0.017,-0.061,-0.119,,,29440,as cts-02i through the full script; 12086 hold buffers; scan inputs in bank 1 still -119 ps at SS; not kept
place-04,2026-12-24,0be4b9e,global route,0.069,0,-0.005,0,,27958,chains stitched by clock branch (126 pieces; 124 branch changes); GR WNS 0.068
cts-03a,2026-12-24,0be4b9e,clock tree,-0.008,-0.008,-0.020,,,29200,tree of cts-02h on the chains by clock branch; 8534 hold buffers; hold TNS -0.053 ns
cts-03b,2026-12-24,0be4b9e,clock tree,-0.003,-0.003,-0.035,,,29278,LVT tree; request registers on the SRAM's leaf net; leaf balance to the 90th percentile; 7191 hold buffers; flops 469 to 667 ps
cts-03c,2026-12-24,0be4b9e,clock tree,0.002,0,-0.010,,,29140,as cts-03b with an SLVT tree; 5634 hold buffers; flops 409 to 547 ps
cts-03d,2026-12-24,0be4b9e,clock tree,0.002,0,-0.004,,,30243,SRAM leaf buffer at the centre of its sinks; 20742 hold buffers on SRAM write data; not kept
cts-03e,2026-12-24,0be4b9e,clock tree,,,,,,,SRAM leaf two levels up and 40 ps early; wire to the SRAM clock pin 119 ps; stopped in hold repair at -135 ps
cts-03f,2026-12-24,f9dc301,clock tree,0.002,0,-0.009,,,28892,SRAM leaf buffer at the SRAM clock pin; 2204 hold buffers; flops 385 to 493 ps; SRAM pins 362 to 430 ps; kept as cts.odb
route-01a,2026-12-24,0be4b9e,detailed route,,,,0,,,from cts-03c; after GR repair setup +5.2 ps and hold +1.7 ps; stopped in detailed routing for cts-03f
route-01b,2026-12-24,f9dc301,detailed route,0.007,0,0.004,0,0,,from cts-03f; GR overflow 0; figures after GR repair (785 hold buffers); detailed route 0 violations in 28 min; stopped in fill (DPL-0050: no SLVT fillers); database lost
route-01c,2026-12-24,a2b6516,detailed route,,,,0,0,,from groute.odb of route-01b; 0 violations in 27 min; 831669 um; 875354 vias
eco-01,2026-12-24,a2b6516,ECO,0.0128,0,0.0022,0,0,28983,extracted before: setup -42.9 ps, hold -5.0 ps; 12 VT swaps, 41 nets buffered, 140 hold buffers; 402 nets rerouted
signoff-01,2026-12-24,a2b6516,sign-off,0.0128,0,0.0022,0,0,28983,SIGNOFF FAIL; timing, DRC, LVS, equivalence, gate simulation pass; IR drop 9.5%; clock-pin slew 299 ps at TT; 20 unbuffered ports; slew over on scan enable
eco-02,2026-12-24,47e1940,ECO,-0.0064,-0.0283,-0.0044,0,0,,first ECO round: 50 port buffers; slew margin 20%; 223 nets buffered; 148 hold buffers; 904 nets rerouted; rerun with bracket-free names at bdf6dcd, same figures
eco-03,2026-12-24,47e1940,ECO,0.0186,0,0.0040,0,0,,second ECO round from eco-02: 17 hold buffers; 59 nets rerouted; rerun with bracket-free names at bdf6dcd, same figures
signoff-02,2026-12-24,47e1940,sign-off,0.0137,0,0.0040,0,0,29015,SIGNOFF FAIL; port buffers pass; slew over on 14 scan-enable pins at FF; power and IR stopped on bracketed instance names; 66 nets without full parasitics
signoff-03,2026-12-24,bdf6dcd,sign-off,0.0137,0,0.0040,0,0,29015,SIGNOFF OPEN; 25 checks pass; open: IR drop 9.5% on VDD, clock-pin slew 300 ps at TT and port skew 69.6 ps, slew over on 14 scan-enable pins; recorded to runs/signoff.csv
place-05,2026-12-24,7f58a1b,global route,0.047,0,,0,,27886,52% outline 217.62 x 235.44 um; M8/M9 to the die edge; IR at placement VDD 1.57% VSS 1.31%; scan_en tree 473 buffers 132.6 ps
cts-04,2026-12-24,7f58a1b,clock tree,0.021,0,-0.010,,,28757,stock tree with leaf balance; 15 request registers within 25 um on SRAM leaves; 3895 clock nets CLOCK and dont_touch; 1834 hold buffers; flops 418 to 540 ps
route-02,2026-12-24,7f58a1b,detailed route,0.013,0,-0.015,0,0,,GR overflow 0; after GR repair setup +13.0 hold -14.6 ps (847 hold buffers); detailed route 0 violations in 31 min; 822480 um; 870743 vias
eco-04,2026-12-24,7f58a1b,ECO,0.001,0,-0.0125,0,0,,first ECO round with sign-off's cut resistances: before setup +11.8 hold -7.1 ps; 46 port buffers; 289 buffers in 197 nets; 167 hold buffers; 906 nets rerouted
eco-05,2026-12-24,8155f22,ECO,,,,,,,second round stopped three times on DRT-1231 (SI pin of g_bank[7] entry 3 data[23] without access point); 473 scan_en tree nets renamed apart from their buffers
signoff-04,2026-12-24,8fde8d2,sign-off,0.001,0,-0.0125,0,0,,SIGNOFF FAIL on the eco-04 database; DRC LVS grid routing bench mutants pass; clock-pin slew 111.7 ps at TT on 34 pins; port skew met; netlist checks power parasitics fail on 473 scan_en tree nets named like their buffers
signoff-04b,2026-12-24,8fde8d2,sign-off,,,,,,,power and IR only on the eco-04 database with 473 nets renamed; power passes (103.4 mW); IR drop 1.35% (9.47 mV) within 2%
eco-06,2026-12-24,7bc2664,ECO,0.0024,0,0.0040,0,0,,second round on the eco-04 database; DRT-1231 on the same SI pin cured by removing 50 nets' wires around it; 4 hold buffers; 15 nets rerouted
signoff-05,2026-12-24,7bc2664,sign-off,0.0024,0,0.0040,0,0,,SIGNOFF FAIL on the eco-06 database; every netlist check power parasitics and slack pass (pending rows removed); clock-pin slew 111.7 ps at TT on 34 pins; record fails on the first outline's figures
cts-05,2026-12-24,7bc2664,clock tree,0.0099,0,0.0014,,,28998,tree built from the sinks: 119 clock gates with 1075 copies as leaf drivers; 248 branches; 409 tree buffers; 2 clk_reg port delay cells; 2880 hold buffers; flops 278 to 344 ps at SS (placement parasitics)
route-03,2026-12-24,dfa17e6,detailed route,0.0075,0,0.0043,0,0,,clean-checkout make signoff; GR 0 overflow 951330 um; after GR repair setup +7.5 hold +4.3 ps (2113 hold buffers); DRT 0 violations in 34 min; 812740 um; clock wire below M6 outside pin access 279.5 um on 44 nets; stopped in eco1 on DPL-0033 (resized locked cell overlapping)
route-03b,2026-12-24,989f860,detailed route,,,,0,0,,route-03's global route with own guides for the 12 clock nets left below M6: 0 violations; 812623 um; clock wire below M6 outside pin access 19.0 um on 36 nets (88.9 um on 75 nets with one-track guides on all 277)
eco-07,2026-12-24,989f860,ECO,-0.0451,-1.105,0.00125,0,0,,first round on route-03 with resized cells free to move: before setup -49.7 hold -15.9 ps; 52 port buffers; 264 buffers in 179 nets; 398 hold buffers; routed clock skew 119.6 ps insertion 349.2 ps at SS
eco-08,2026-12-24,abab4d7,ECO,0.0125,0,0.0040,0,0,,second round on eco-07 reading the extraction again before repair: 15 buffers in 19 nets; 9 hold buffers; 45 nets rerouted; after setup +12.5 hold +4.0 ps
signoff-06,2026-12-24,abab4d7,sign-off,0.0125,0,0.0040,0,0,11063,SIGNOFF FAIL on the eco-08 database (built tree): 27 checks pass incl. equiv slack clocks (TT clock-pin slew 50.5 ps; port skew 56.6 ps) DRC LVS IR 1.31%; electrical fails on 2 ECO repair buffers (0.34 and 0.322 ns); record open (first outline's figures)
signoff-06r,2026-12-24,1de3deb,sign-off,0.0125,0,0.0040,0,0,11063,the signoff-06 database again with --record: the same 27 checks pass and electrical fails; 16 figures written to runs/signoff.csv (generated by that run)
route-04,2026-12-25,bc2c1e3,detailed route,-0.0018,-0.0018,-0.0213,0,0,,clean-checkout make signoff (2 h 01 min to GDS); GR 0 overflow; DRT 0 violations; 812623 um; routed clock tree passes: skew 71.1 ps insertion 303.6 ps at SS (54.3 FF 60.0 TT)
eco-09,2026-12-25,bc2c1e3,ECO,0.0412,0,-0.0001,0,0,,first round: 52 port buffers; 264 buffers in 174 nets; 96 hold buffers; 729 nets rerouted; a leaf trim tried on route-04 beside it needed 822 hold buffers and was dropped
eco-10,2026-12-25,bc2c1e3,ECO,0.0492,0,0.0040,0,0,11040,second round: 10 buffers in 11 nets; 8 hold buffers; two scan_en tree inputs left over 0.32 ns (dont_touch); clock skew 72.5 ps SS 55.5 FF 61.1 TT
signoff-07,2026-12-25,bc2c1e3,sign-off,0.0492,0,0.0040,0,0,11040,SIGNOFF FAIL on eco-10: 26 pass; electrical open (scan_en_tree_2_2/A 0.337 ns SS); record fails on signoff-06's setup slack; clock-tree vt-mix floorplan scan pass; layout-report 18.96 um; acceptance stopped (old abstract)
eco-11,2026-12-25,3a1b904,ECO,0.0484,0,0.0040,0,0,,third round on eco-10 with tree nets opened for slew repair: 2 nets opened; 3 buffers in 6 nets; 0 slew violations after
route-05,2026-12-25,e716825,detailed route,-0.0018,-0.0018,-0.0213,0,0,,release 1.0 run: clean clone make signoff (3 h 35 min in all; 2 h 26 min to GDS beside other jobs); same route as route-04
eco-12,2026-12-25,e716825,ECO,0.0451,0,-0.0021,0,0,,first round with scan_en tree nets opened to repair: 266 buffers in 176 nets; 96 hold buffers; 732 nets rerouted
eco-13,2026-12-25,e716825,ECO,0.0448,0,0.0040,0,0,,second round: 5 buffers in 9 nets; 6 hold buffers; 21 nets rerouted
eco-14,2026-12-25,e716825,ECO,0.0448,0,0.0040,0,0,11040,third round: scan_en_tree_3_1_net opened again and left as it was by repair (340.9 ps at scan_en_tree_2_2/A); clock skew 72.3 ps SS 60.9 TT 55.3 FF; release 1.0 database
signoff-08,2026-12-25,e716825,sign-off,0.0448,0,0.0040,0,0,11040,SIGNOFF FAIL on eco-14: 27 pass incl. lock; electrical open (scan_en_tree_2_2/A 0.338 ns SS); record fails on signoff-06's setup slack; project checks pass apart from layout-report (18.96 um)
signoff-08r,2026-12-25,e716825,sign-off,0.0448,0,0.0040,0,0,11040,the eco-14 database with --record: SIGNOFF OPEN; figures written to runs/signoff.csv (generated by that run)
signoff-08x,2026-12-25,e716825,sign-off,0.0448,0,0.0040,0,0,11040,--release on eco-14: SIGNOFF FAIL; 28 pass; electrical fails (open row counts as failed under the release bars)
eco-15,2026-12-25,9f6d0a4,ECO,0.0448,0,0.0040,0,0,,one more round on eco-14 with the tree-net split: 1 net split; 2 nets rerouted; 0 slew violations; signoff --only electrical 13 of 13 items pass; not a clean-checkout run
route-06a,2026-12-25,76296eb,detailed route,,,,0,0,,clock-only detailed route of the 275 upper clock nets on the release 1.0 global route (other signal nets held back); flow guides; 17.408 um below M6 outside pin access on 32 nets
route-06b,2026-12-25,76296eb,detailed route,,,,0,0,,as route-06a with guides on whole global-routing cells for the 12 rewritten nets; 12.800 um on 31 nets
route-06c,2026-12-25,76296eb,detailed route,,,,0,0,,as route-06b with all 277 upper nets rewritten; 13.461 um on 29 nets; upper clock wire 9062 um against 7739
route-06d,2026-12-25,fb3b985,detailed route,,,,0,0,,clean clone of fb3b985 (route-06b guides in the flow); full route 24 min; 23.675 um below M6 on 38 nets against 18.96; stopped after routing and the guides reverted (456d799)
route-07,2026-12-25,76296eb,detailed route,-0.0018,-0.0018,-0.0213,0,0,,release 1.1 run: clean clone make signoff (2 h 41 min in all; 1 h 47 min to GDS); same route as route-05
eco-16,2026-12-25,76296eb,ECO,0.0407,0,-0.0038,0,0,,first round: 156 slew/cap violations; scan_en_tree_3_1_net split at its far loads; 266 repair and 96 hold buffers; 734 nets rerouted
eco-17,2026-12-25,76296eb,ECO,0.0500,0,0.0040,0,0,,second round: 8 repair and 6 hold buffers; 26 nets rerouted
eco-18,2026-12-25,76296eb,ECO,0.0500,0,0.0040,0,0,11040,third round: no violation, routing left as it is; clock skew 72.3 ps SS 60.9 TT 55.3 FF; release 1.1 database
signoff-09,2026-12-25,76296eb,sign-off,0.0500,0,0.0040,0,0,11040,SIGNOFF FAIL on eco-18: 28 pass; electrical passes its 13 items (worst slew 0.282 ns SS) but fails on the stale pending row wcu:electrical; project checks pass apart from layout-report (18.96 um)
signoff-09b,2026-12-25,4e7dc63,sign-off,0.0500,0,0.0040,0,0,11040,SIGNOFF PASS on eco-18 after the stale row was removed: 29 pass
signoff-09r,2026-12-25,4e7dc63,sign-off,0.0500,0,0.0040,0,0,11040,the eco-18 database with --record: SIGNOFF PASS (28 pass; record not applicable); figures written to runs/signoff.csv (generated by that run)
signoff-09x,2026-12-25,4e7dc63,sign-off,0.0500,0,0.0040,0,0,11040,--release on eco-18 with the recorded figures: SIGNOFF PASS; 29 pass
route-08a,2026-12-25,49225c4,clock route,,,,0,0,,clock-only route of the 275 upper clock nets on the release 1.1 global route with M1 to M5 blocked outside 0.6 um pin windows; one route with all windows; 1.495 um below M6 outside pin access on 5 nets; 17 nets with metal outside their own windows
route-08b,2026-12-25,49225c4,clock route,,,,0,0,,the 17 nets routed again in the same session with their own windows: the router worked on its copy of the first route and the faults came back; stopped by the stage's check
route-08c,2026-12-25,49225c4,clock route,,,,0,0,,one pass per session: 275 then 17 then 2 nets; every upper net drawn in 3 passes (19 min); 0.000 um below M6 outside pin access
route-08d,2026-12-25,49225c4,detailed route,,,,0,0,,signal route of the route-08a database with its upper nets fixed; 33 min 52 s on 6 threads; 0 violations; 275 fixed wires kept
eco-19,2026-12-25,49225c4,ECO,,,-0.0288,0,,,first round on route-08d: RSZ-3006 on a clock gate's enable net (gates kept from repair); stopped
eco-19b,2026-12-25,49225c4,ECO,0.0333,0,-0.0019,0,0,,as eco-19 with the clock gates opened to repair by a script on its input: 760 nets rerouted; 275 fixed wires kept; second round stopped for the release run
route-09,2026-12-25,3c38553,detailed route,0.0067,0,-0.0274,0,0,,release 1.2 attempt: clean clone make signoff (2 h 58 min on 15 cores); clock-only route in 3 passes (17 min) then the signal route (27 min) with the 275 fixed upper wires kept; 0.000 um of upper clock wire below M6 outside pin access
eco-20,2026-12-25,3c38553,ECO,0.0259,0,-0.0013,0,223,,first round: 252 repair and 119 hold buffers; 753 nets rerouted; the detailed route stopped at its iteration limit with 223 violations unreported; fixed wires kept
eco-21,2026-12-25,3c38553,ECO,0.0260,0,0.0043,0,0,,second round: 8 repair and 6 hold buffers; 26 nets rerouted; 0 violations reported in the rerouted regions
eco-22,2026-12-25,3c38553,ECO,0.0260,0,0.0043,0,0,11040,third round: wire16808/A at 320.6 ps left by repair (scan flop driver); 0 nets rerouted; final database
signoff-10,2026-12-25,3c38553,sign-off,0.0260,0,0.0042,0,1,11040,SIGNOFF FAIL on eco-22: 24 pass; 1 M2 short clock_tree_branch_236_net to net9195 (routing and lvs); wire16808/A 0.3206 ns (electrical); two clk_reg delay cells without supplies (grid; ir gave no result); project checks pass apart from vt-mix-bad (its case stopped on a dont-touch cell); layout report 0.000 um
eco-20r,2026-12-25,3c38553,ECO,,,,0,223,,replay of eco-20 on the route-09 database (eco.tcl of 3c38553 with the driver buffer added) with the upper clock wires written as ROUTED for the route: the same DRT-1231 at g_bank[6] data[109]/SI, the rescue's second route in the session stalled at 223 again, and one upper wire changed; the stall comes from the rescue, not from the fixed wires
eco-23,2026-12-25,ab6d91e,ECO,0.0259,0,-0.0013,0,0,,replay of the first ECO round on the route-09 database with the route in OpenROAD sessions of its own: attempt 1 met DRT-1231 at the same pin (after 5785 and 215 violations) and listed 57 nets; attempt 2 took 55 wires out of the repaired database and routed 808 nets to 0 violations (14 min on 8 threads); 275 fixed wires kept
route-10,2026-12-25,60838b7,detailed route,0.0071,0,-0.0275,0,0,,release 1.2 attempt 2: clean clone make signoff (2 h 43 min on 15 cores); global route and both routes byte for byte those of the 6d21adf clone; 275 fixed upper wires kept; the signal route put net9195's access via on the M2 pin access of clock_tree_branch_236_net and reported 0 violations (check_drc on route.odb finds the short)
eco-24,2026-12-25,60838b7,ECO,0.0282,0,-0.0014,0,0,,first round: 252 repair and 120 hold buffers; 754 nets rerouted; session 1 stopped on DRT-1231 at g_bank[6] data[109]/SI and listed 57 nets; session 2 routed 809 nets to 0 violations
eco-25,2026-12-25,60838b7,ECO,0.0293,0,0.0043,0,0,,second round: 7 repair and 5 hold buffers; 22 nets rerouted; 0 violations
eco-26,2026-12-25,60838b7,ECO,0.0293,0,0.0043,0,0,11040,third round: no violation; routing left as it is; final database
signoff-11,2026-12-25,0625966,sign-off,0.0293,0,0.0042,0,1,11040,SIGNOFF FAIL on eco-26: 27 pass; the M2 short clock_tree_branch_236_net to net9195 of route-09 again (routing and lvs); electrical (worst slew 0.2815 ns) grid and ir (1.31%) pass; every project check passes; layout report 0.000 um
eco-27,2026-12-25,c29f3ae,ECO,,,,0,1,,trial on the eco-26 database (not in the flow): M2 to M5 obstructions over all 18961 below-M6 shapes of the upper clock nets and net9195 rerouted; the router took the same access via against the obstruction and ended 64 iterations on that one M2 short (70 violations after the first iteration from spacing to the obstructions)
route-10b,2026-12-25,ae8a578,clock route,,,,,88,,trial of the clock-only route on the route-10 global route with M2 and M3 blocked over every M1 pin shape of another net inside the pass-1 windows (290566 obstructions): 474 then 88 violations after four iterations (231 then 3 without them); the session grew to 45 GB and the kernel stopped it (out of memory); not committed
route-11,2026-12-25,0625966,sign-off,0.0293,0,0.0042,0,1,11040,clean clone make signoff of 0625966 (2 h 49 min on 15 cores beside route-10 and trials): routed ECO and final databases byte for byte those of route-10; SIGNOFF FAIL 27 pass on the same M2 short (routing and lvs); all 20 project checks pass
route-12a,2026-12-26,0ae9850,clock route,,,,0,0,,make signoff on a clean clone with the ring error mend (046d62d): groute setup +56.3 ps hold +0.1 ps 0 overflow; the clock-only route left 6 upper nets below M6 outside their windows after 4 passes (three pairs whose windows touch each dropping through the other's) and the run stopped after 2867 s
route-12,2026-12-26,6c46d2e,detailed route,,,,0,0,,same build folder from the clock-only route with neighbouring upper nets in separate passes: 4 passes (27 with wire faults after pass 1; 12 and 3 nets waiting in passes 2 and 3); signal route 0 violations with the 277 fixed clock wires kept
eco-28,2026-12-26,1c1ce4d,ECO,0.04955,0,0.0017,0,0,,first round: before setup +46.53 ps hold -9.11 ps; 24 port buffers; 106 slew/cap violations; 0 shorts between fixed clock wires and other nets (router check_drc); 533 nets rerouted; route 3606 163 84 0 violations in one session
eco-29,2026-12-26,1c1ce4d,ECO,0.04955,0,0.0017,0,0,,second round: 0 shorts and no violation; routing left as it is
eco-30,2026-12-26,1c1ce4d,ECO,0.04955,0,0.0017,0,0,10909,third round: the same; final database
signoff-12,2026-12-26,1c1ce4d,sign-off,0.049151,0,0.001704,0,0,10909,SIGNOFF FAIL on eco-30: 28 pass; failed record only (wire 794400 um against 815206 recorded in release 1.1); routing 0 violations 0 shorts; electrical (worst slew 0.2872 ns) ir (1.31%) pass; the project checks of make signoff rebuilt ECO round 1 after the clone's fast-forward and were stopped; run again on the unchanged final database with make -o: all 20 pass; layout report 0.000 um
signoff-12r,2026-12-26,456a210,sign-off,0.049151,0,0.001704,0,0,10909,signoff run --record on eco-30 (1199 s): SIGNOFF PASS 28 pass; 16 figures written to runs/signoff.csv (wire 794400 um power 103.69 mW)
