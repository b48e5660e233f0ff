run,level,lanes,stage,cells,registers,wns_ns,tns_ns,hold_ns,overflow,drc,die_um,utilization_pct,record
macros-only floorplan,cse_slice,2,power grid,6,0,,,,,,861.12 x 1708.56,,
macros-only floorplan,uvira_cse,2,power grid,6,0,,,,,,3474.72 x 2173.50,,
first synthesis,cse_slice,1,synthesis,38984,,,,,,,,,slice_size.rst
first synthesis,cse_slice,2,synthesis,54472,7625,-0.972,,,,,,,slice_size.rst
first placement,cse_slice,2,detailed placement,60404,7625,-0.089,-0.468,-0.664,,,861.12 x 2759.40,59.6,slice_size.rst
