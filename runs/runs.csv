run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,placed_cells,note
1,e88db07,place,-2.7,-55.2,11.4,,,4401.2,26330,first full RTL; ci-flow failed in its own checks
2,5c72bd2,place,1.0,0.0,11.5,0.0999,,4317.7,26189,func WNS +1.0 ps; ci-flow passed
