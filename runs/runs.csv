run,date,commit,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,area um2,note
place-01a,2026-12-24,5e566a5,global placement,,,,,,,stopped while grouping scan flops by clock (can't read scanindex); RTL not yet committed
place-01b,2026-12-24,eeb32ce,detailed placement,,,,,,,PSM-0069: the row under the keep-out had no supply vias
place-01c,2026-12-24,eeb32ce,detailed placement,,,,,,,check_setup counted the three synchronizer inputs as unconstrained
place-01d,2026-12-24,eeb32ce,detailed placement,,,,,,,all_fanout is not an OpenROAD command
place-02a,2026-12-24,f454c93,global route,0.093,0,-0.002,0,,27945,flow view with scan_en timed read -1.686/-9429.351; figures are the committed SDC's
place-02b,2026-12-24,abf031a,global route,0.071,0,-0.004,0,,27959,keep-out check flagged 111 end caps at the box's west edge; check rewritten
place-02c,2026-12-24,abf031a,global route,0.071,0,-0.004,0,,27959,every floorplan item passes; GR WNS 0.116; not routed so no DRC count
place-03,2026-12-24,a1944b6,global route,0.069,0,-0.005,0,,27958,scan_out tie buffers removed before timing; scan shift passes on all 20 chains
