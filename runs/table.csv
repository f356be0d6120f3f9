run,stage,std_cells,cell_area_um2,utilization_l_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
synthesis_first,synthesis,105457,14510,,-450,-148429,,,,shared SDC pieces not read; crossing timed as a same-edge path
synthesis,synthesis,91174,12395,,-3,,,,,estimate at a decision_data port
floorplan,floorplan,91174,12714,62.9,,,,,,box 297.00 x 185.76 um; notch 118.80 x 83.70 um
placement,placement,96933,14362,66.5,22.3,0.0,23.6,0.0995,,ideal clocks at SS with OCV and uncertainty; 16 chains stitched
full1,signoff (routed),,15238,,-184.3,,-60.3,,drc 14 rules; router about 300,whole sign-off on the first routed layout; see signoff_full1.rst
