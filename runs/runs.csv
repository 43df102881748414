run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
011,top,place,-411,-23478,,,,,,"no band fences, placeholder slice, ideal clocks"
012,top,place,58.3,0,-67.7,186,,9694,44025,"placeholder slice, ideal clocks, overflow in gcell edges over 0.75 of their tracks"
