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
outline rule on the first placement's area,cse_slice,2,floorplan,,,,,,,,992.64 x 2256.66,,outline.rst
outline rule on the first placement's area,uvira_cse,2,floorplan (foreseen),,,,,,,,4016.64 x 2676.24,,outline.rst
outline rule on reduced RTL,cse_slice,2,detailed placement,40146,5783,0.367,0.000,-0.719,,,940.80 x 2090.34,60.3,outline.rst
outline rule on reduced RTL,uvira_cse,2,detailed placement,31400,5422,0.576,0.000,-0.214,,,3807.84 x 2525.04,40.0,outline.rst
