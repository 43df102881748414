run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
011,top,place,-411,-23478,,,,,,"no band fences, placeholder slice, ideal clocks"
012,top,place,58.3,0,-67.7,186,,9694,44025,"placeholder slice, ideal clocks, overflow in gcell edges over 0.75 of their tracks"
001,slice,synth,14,0,,,,12070,21714,"LINKS 24 of the sweep 16 to 32; synthesis estimate; area with SRAMs"
002,slice,global,,,,,,,,"every CI check seen failing on a spoiled input"
003,slice,global,-190.6,-190.6,,,,12865,23985,"before repair; ideal clocks; cells without taps"
003,slice,place,68.4,0,,,,12902,24154,"ideal clocks; 52.9% utilization"
003,slice,cts,31.2,0,14.4,,,,,"SS only; SRAM clocks 38 to 46 ps ahead of their banks"
003,slice,groute,-69.3,-399.6,25.0,5798,,,,"overflow in tracks at a 0.25 adjustment; 9.9% of the core over"
003,slice,route,,,,,0,13024,,"detailed route clean after 449 s; not extracted"
004,slice,place,76.8,0,,,,12818,26687,"scan chains by 5.4 um bands after timing-driven placement; ideal clocks"
004,slice,cts,35.6,0,10.1,,,,,"hold at SS and FF; SRAM clocks 25.0 to 56.1 ps ahead of their banks"
004,slice,groute,43.4,0,10.6,6,,,,"overflow before repair; 1.3% of the core over"
004,slice,route,,,,,0,,,"two detailed route calls, 27 s"
004,slice,final,81.7,0,2.8,,0,12950,,"flow's own extraction; hold at FF"
005,slice,signoff,86.3,0,8.2,,0,,,"sign-off on the routed layout with port buffers; hold at FF; IR 0.252%"
005,slice,eco,86.3,0,10.3,,0,,,"sign-off after the ECO: 26 hold buffers, 102 resized"
005,slice,signoff,86.3,0,10.3,,0,,,"SIGNOFF PASS after the ECO, rebuilt from synthesis with the assertion enable"
013,top,cts,-14.1,-17.3,1.5,,,,,"slice's final views; trunk and taps; slice registers within 11 ps of the top's mean"
014,top,route,,,,115,186825,,,"no lanes; detailed routing stopped after five passes, not converging"
014,top,route,,,,62,0,,,"lanes; records of rows 0 and 1 on M6-M7; pins 24 nm wide"
015,top,route,-73.7,-3035.5,-49.3,339,0,,,"global-route estimate after repair; overflow in gcell edges over 0.75 of their tracks, none at the worst cut"
015,top,eco,4.2,0,0.5,,0,,,"flow's own extraction after the routed repair and four hold pads"
015,top,final,4.2,0,0.5,,0,12671,69911,"flow's own extraction; hold at FF and SS; area is the design area less the slices; cells without taps"
016,top,signoff,21.4,0,3.7,,0,12360,67717,"SIGNOFF FAIL: structure, crossings and electrical (151 scan enables over the slew limit); IR 1.99%; flat func SS -9.6 ps"
016,top,signoff,23.9,0,-2.4,,,,,"next final, scan enable repaired without case analysis; parasitics, slack and electrical only; electrical passes"
017,top,final,5.2,0,5.0,,0,12026,,"slices aimed 55 ps ahead, bus hops split at global route, port hold asked apart; flow's own extraction; bus check 22 of 24"
017,top,final,6.3,0,5.0,,0,12027,,"bus hops also split in the ECO; flow's own extraction; bus check 24 of 24; hop spread 31.2 ps SS"
017,top,signoff,8.8,0,1.1,,0,11716,63169,"SIGNOFF FAIL: clocks (port skew 48.8 ps at SS on 5 link state registers); ir open at the bumps (2.83% VDD, 3.00% VSS); flat func SS +8.2 ps, FF hold +2.8 ps"
022,slice,bench,,,,,,,,"bench, coverage and mutants on the bench of 2da262e: 12 runs; lines 100%, branches 100%; mutants 30 of 30 and 19 of 20, survivor 103 unreachable from the north band's inputs"
022,top,bench,,,,,,,,"bench, coverage and mutants on the bench of 2da262e: 12 runs; lines 98.9%, branches 99.3%, toggles 99.25% in our own run with the wrap; mutants 30 of 30 and 20 of 20"
018,top,ir-map,,,,,,,,"run 017's routed top solved at the bumps by make top-ir-map: 2.75% VDD and 2.98% VSS, 10 to 15 mV of it between the bumps and the slices; grids rebuilt on that top: M8 and M9 widened 2.02% VDD, with M6 and M7 dense over rows 1 to 3 1.84%, over rows 1 and 2 2.02%"
019,top,eco,10.1,0,5.0,,,,,"port clock balancing in the ECO on run 017's routed top: farthest port register from 32.4 to 20.7 ps after three rounds, 20.9 ps in the final database; flow's extraction"
018,top,final,12.1,0,5.1,220,0,12344,,"new grid (M8 2 um at 6.25 um, M9 5 um at 12.5 um, M6 and M7 dense over rows 1 and 2) and port clock balancing; flow's extraction; port registers within 27.2 ps of their mean; overflow is gcell edges over the adjusted capacity at global route, all with free tracks; bus check 24 of 24; hop spread 27.4 ps SS (5 um M9 build)"
023,top,final,-9.9,-11.3,5.1,,0,,,"clean rebuild at ca2163c; flow's extraction; gating check at a north port's ICGx8DC -1.4 ps; port registers within 32.6 ps; its sign-off run stopped, timing-only run setup -6.5 ps (SS), hold +1.8 ps (FF)"
023,top,final,14.6,0,5.1,,0,,,"variant 3: DC clock gates barred, 15 wide gates split into 21 copies, port clocks balanced with delay buffers; flow's extraction; port registers within 18.4 ps"
024,slice,signoff,86.3,0,10.3,,0,3514,24428,"SIGNOFF PASS under the freeze limits, built from an empty build folder at ca2163c; IR 0.252% VDD, 0.253% VSS; 24,406 um2"
024,top,signoff,19.4,0,0.1,,0,11632,62865,"SIGNOFF PASS under the freeze limits at dcd214e; port registers within 26.9 ps (SS); IR 1.93% VDD, 1.82% VSS; 265,833 um2; flat func SS +6.1 ps, FF hold +0.1 ps"
025,slice,signoff,86.3,0,10.3,,0,3514,24428,"release 1.0 at e4514e2 from a clean checkout, SIGNOFF PASS with --release, the lock compared in a second run on the same database; IR 0.252% VDD, 0.253% VSS; 24,406 um2"
025,top,signoff,19.4,0,0.1,,0,11632,62865,"release 1.0 at e4514e2 from a clean checkout, SIGNOFF PASS with --release; port registers within 26.9 ps (SS); IR 1.93% VDD, 1.82% VSS; 265,833 um2; flat func SS +6.1 ps, FF hold +0.1 ps"
026,top,eco edit,12.4,0,5.0,,0,,63087,"release 1.1 edits at named points of release 1.0's final top: 263 cells added, 41 dead reset buffers removed, 408 nets routed again, 0 router violations; flow's extraction"
026,top,eco repair,12.6,0,-0.7,,0,,63089,"sign-off's extraction of the edited top read in our timing session; the hold miss is release 1.0's worst end, its capture clock 0.7 ps later; two hold buffers on scan inputs"
026,slice,signoff,86.3,0,10.3,,0,3514,24428,"release 1.1 from a clean checkout, the slice as in release 1.0, SIGNOFF PASS with --release and the lock compared"
026,top,signoff,18.1,0,3.8,,0,11655,63089,"release 1.1 ECO, SIGNOFF PASS rtd_top_eco with --release; frozen clean, 265 added, 41 removed, none resized or moved, 1,788 nets rerouted; port registers within 27.2 ps (SS); IR 1.93% VDD, 1.82% VSS; flat func SS +5.7 ps, FF hold +3.8 ps"
027,slice,spares,86.3,0,10.3,,0,3549,24428,"release 1.2 spare stage on release 1.0's slice: 19 clusters, 266 spare cells (34.90 um2), reach 29.35 um, utilization 53.21%; SIGNOFF PASS rtd_slice_spares with --release from a clean checkout of 2044e83; frozen clean, 78 nets rerouted; IR 0.252% VDD, 0.253% VSS; cells counted without the spares"
027,top,spares,18.7,0,3.8,,0,11808,63089,"release 1.2 spare stage on release 1.1's top: 83 clusters, 1,162 spare cells (152.48 um2), reach 29.94 um; SIGNOFF PASS rtd_top_spares with --release from a clean checkout of 2044e83; frozen clean, 335 nets rerouted; port registers within 27.2 ps (SS); IR 1.93% VDD, 1.82% VSS; flat func SS +5.8 ps, FF hold +3.8 ps; cells counted without the spares"
027,slice,trial,86.3,0,10.3,,0,,24428,"metal-only trial on a scratch copy, not released: spare_c4 INV and NOR2 into net _23412_, 4 nets rerouted, frozen base_layers, equiv, routing and slack pass; computed 31.9 ps, cells 33.5 ps"
027,top,trial,18.7,0,3.8,,0,,63089,"metal-only trial on a scratch copy, not released: spare_c31 INV and NOR2 into net _23215_ in the north band, 6 nets rerouted, frozen base_layers and V7 to M9, equiv, routing and slack pass; computed 40.0 ps, cells 44.5 ps"
028,top,final,-56.3,-56.3,5.8,,0,,,"first top from the mended sources (61ef391); flow's extraction; slice 3's cell bus bit 74 from the north band port register, whose flops also fed the withdrawal compare"
028,top,final,15.3,0,5.8,,0,,,"the compare with its own copy of the entry (8e5a2ff); flow's extraction; port registers within 26.0 ps"
028,slice,signoff,,,,,0,,,"first slice sign-off of the new layout, release run at 4ed286d: FAIL electrical/port_buffers on aging_tick, in_valid, out_credit and scan_out[0]; placement's port buffers removed by the setup repair"
028,slice,signoff,79.5,0,12.9,,0,,,"port buffers dont_touch and the commit ungated (9cb4499); electrical and slack only, working build"
028,slice,signoff,,,,,0,,,"release run at ec31225, stopped after the slice: FAIL ir/VSS 1.31% at an SRAM clock delay buffer in the topmost row"
028,slice,signoff,72.8,0,13.2,,0,3646,27101,"release 1.3 from a clean clone of f0a330f, SIGNOFF PASS rtd_slice_spares with --record; 19 clusters, 266 spare cells, reach 28.48 um; IR 0.388% VDD, 0.425% VSS; 54.42 mW; 63 nets rerouted; cells include the spares"
028,top,signoff,6.5,0,4.4,,0,12899,73779,"release 1.3 from a clean clone of f0a330f, SIGNOFF PASS rtd_top_spares with --record; 82 clusters, 1,148 spare cells, reach 30.00 um; port registers within 28.9 ps (SS); IR 1.89% VDD, 1.79% VSS; 476.2 mW; 291 nets rerouted; cells include the spares"
029,top,final,14.8,0,7.5,,0,,,"working build: slice port registers near their mean and each slice aimed at its stations (2aaf370); flow's extraction; hop registers within 28.7 ps at SS (own targets check)"
029,slice,signoff,89.6,0,10.0,,0,3645,27051,"release run at 2aaf370 in a clean clone, SIGNOFF PASS rtd_slice_spares with --record; slice port registers within 28.5 ps (41.6 in run 028); IR 0.381% VDD, 0.419% VSS; 54.42 mW; 70 nets rerouted"
029,top,spares,-12.6,,-5.8,,,,,"release run at 2aaf370: the spare stage stopped; sign-off's parasitics of the spare-edited top, record bus from slice 0's output station to the south band (our extraction +27.4 ps)"
029,slice,signoff,89.6,0,10.0,,0,3645,27051,"same database at 1f216c4, SIGNOFF PASS rtd_slice_spares with --release, record compared"
029,top,signoff,0.9,0,2.2,,0,12313,68519,"release 1.3 at 1f216c4 (ECO setup margin 45 ps), SIGNOFF PASS rtd_top_spares with --record; 87 clusters, 1,218 spare cells, reach 30.00 um; port registers within 33.2 ps (SS); IR 1.89% VDD, 1.79% VSS; 474.6 mW; 267 nets rerouted; hop spread 29.3 ps SS; flat +0.9 ps setup, +2.2 ps hold"
