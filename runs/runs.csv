run,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization,date,commit
icg-base,final,20.4,0.0,2.7,0,0,19126,0.662,2026-12-21,c646251+
tree-x16,final,-23.4,-115.6,3.2,0,0,18665,0.654,2026-12-21,c646251+
tap-buffers,final,30.4,0.0,4.0,0,0,18564,0.652,2026-12-21,c646251+
hold-missed,final,27.1,0.0,2.3,0,0,18382,0.648,2026-12-21,c646251+
hold-missed-eco,final,27.1,0.0,2.6,0,0,18464,0.650,2026-12-21,c646251+
