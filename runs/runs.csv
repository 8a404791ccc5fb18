run,level,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
bin_slice-stand-in-1,bin_slice,stand-in,floorplan (grid failed),,,,,,
bin_slice-stand-in-2,bin_slice,stand-in,placed (placement check failed),-151.4,-2360.8,-13.1,0.099,,4582.1
bin_slice-stand-in-3,bin_slice,stand-in,placed,53.7,0.0,-12.8,0.099,,4599.4
bin_slice-rtl-1,bin_slice,RTL 07:07,placed,27.7,0.0,-12.6,0.098,,6667.1
