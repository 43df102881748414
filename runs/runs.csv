run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
011,top,place,-411,-23478,,,,,,"no band fences, placeholder slice, ideal clocks"
012,top,place,80.6,0,-68.2,182,,9749,44030,"placeholder slice, ideal clocks, overflow in gcell edges over 0.75 of their tracks"
