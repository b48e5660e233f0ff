run,level,lanes,stage,cells,registers,wns_ns,tns_ns,hold_ns,overflow,drc,die_um,utilization_pct,record
macros-only floorplan,cse_slice,2,power grid,6,0,,,,,,861.12 x 1708.56,,
macros-only floorplan,uvira_cse,2,power grid,6,0,,,,,,3474.72 x 2173.50,,
first synthesis,cse_slice,2,synthesis,54472,7625,-0.972,,,,,,,slice_size.rst
first placement,cse_slice,2,detailed placement,60404,7625,-0.089,-0.468,-0.664,,,861.12 x 2759.40,59.6,slice_size.rst
platform memory views,cse_slice,2,detailed placement,,7070,-0.695,-8.620,-0.621,,,861.12 x 2634.66,59.7,placement.rst
cell counts,cse_slice,1,synthesis,36042,,,,,,,,,slice_size.rst
cell counts,cse_slice,2,synthesis,51292,7070,,,,,,,,slice_size.rst
placement,cse_slice,2,detailed placement,,7070,0.010,0.000,-0.638,,,861.12 x 2634.66,59.8,placement.rst
placement,uvira_cse,2,detailed placement,31424,5422,0.786,0.000,-0.542,,,3474.72 x 3092.04,41.7,placement.rst
global route probe,cse_slice,2,global route,,7070,0.020,0.000,,11% of die over capacity,,861.12 x 2634.66,59.8,placement.rst
