run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,placed_cells,note
1,e88db07,place,-2.7,-55.2,11.4,,,4401.2,26330,first full RTL; ci-flow failed in its own checks
2,5c72bd2,place,1.0,0.0,11.5,0.0999,,4317.7,26189,func WNS +1.0 ps; ci-flow passed
3,bd1a377,cts,-5.6,-5.6,6.1,,,4955.6,31761,"6_place.odb of 20:28 before stitching; insertion 327 ps, skew 51 ps; 3994 hold buffers"
3,bd1a377,grt,-10.3,-10.3,10.3,0,,4958.5,31790,"M2-M7 at 0.25 adjustment, 18% usage; worst path axi_bvalid through a 12-gate OR chain"
3,bd1a377,route,-10.3,-10.3,10.3,0,6,4958.5,31790,failed: 6 M4 spacing markers where stacked SRAM banks abut; 25.5 min
3,bd1a377,final,5.2,0.0,-3.7,,6,4958.5,31790,"fill and extraction on the failed route, not a result of the chain"
