run,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization,date,commit,tree
icg-base,final,20.4,0.0,2.7,0,0,19126,0.662,2026-12-21,c646251+,modified
tree-x16,final,-23.4,-115.6,3.2,0,0,18665,0.654,2026-12-21,c646251+,modified
tap-buffers,final,30.4,0.0,4.0,0,0,18564,0.652,2026-12-21,c646251+,modified
hold-missed,final,27.1,0.0,2.3,0,0,18382,0.648,2026-12-21,c646251+,modified
hold-missed-eco,final,27.1,0.0,2.6,0,0,18464,0.650,2026-12-21,c646251+,modified
hold-base,final,15.7,0.0,-3.8,0,0,,,2026-12-21,unrecorded,unrecorded
hold-leaf,final,10.1,0.0,10.0,0,0,,,2026-12-21,b1d07d9+,modified
hold-order,final,7.1,0.0,9.2,0,0,,,2026-12-21,b1d07d9+,modified
hold-cells,final,25.0,0.0,10.0,0,0,,,2026-12-21,b1d07d9+,modified
ir-grid-2,final,13.4,0.0,10.0,0,0,,0.643,2026-12-21,b90aff5+,modified
release,final,13.4,0.0,10.0,0,0,18571,0.652,2026-12-21,8bc2030,clean
abstracts-1,final,-15.3,-65.9,3.9,0,0,,,2026-12-22,4d9266a+,modified
abstracts-2,final,-15.3,-65.9,10.1,0,0,,,2026-12-22,4d9266a+,modified
release-2,final,-5.8,-12.6,10.1,0,0,18472,0.653,2026-12-22,de9b3b2,clean
eco1-first,final,-5.9,-12.9,10.0,0,0,18481,0.653,2026-12-22,e663b2d,clean
eco1,final,-5.8,-12.8,10.1,0,0,18482,0.653,2026-12-23,cdec1d5,clean
v2,final,14.7,0.0,10.0,0,0,18417,0.652,2026-12-23,46e864d,clean
eco2-t1,final,-47.9,-290.2,10.0,0,0,18417,0.652,2026-12-23,43800ff+,modified
eco2-t2,final,-17.7,-131.8,10.0,0,0,18417,0.652,2026-12-23,43800ff+,modified
eco2-t3,final,-34.4,-139.3,10.0,0,0,18417,0.652,2026-12-23,43800ff+,modified
eco2,final,5.8,0.0,10.0,0,0,18417,0.652,2026-12-23,8a428e6,clean
v3,final,14.6,0.0,10.0,0,0,18445,0.652,2026-12-24,e4475eb,clean
