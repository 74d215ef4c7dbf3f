run,rtl,core_um,stage,wns_clk_main_ns,tns_clk_main_ns,hold_clk_main_ns,overflow,drc,cells,cell_area_um2,utilization_pct,ir_drop_pct
01a,full,2600x1625,synth,0.020,-,-,-,-,41863,981556,-,-
01b,full,2430x1520,place,0.880,0.000,-0.244,-,-,49166,1229800,60.47,-
01c,full,2600x1625,place,0.851,0.000,-0.216,-,-,51102,1267226,53.84,3.18
03,full,2460x1540,place,0.763,0.000,-0.210,0.099,-,45155,1136660,52.56,1.15
