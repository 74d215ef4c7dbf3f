run,rtl,core_um,stage,wns_clk_main_ns,tns_clk_main_ns,hold_clk_main_ns,overflow,drc,cells,cell_area_um2,utilization_pct,ir_drop_pct
01a,full,2600x1625,synth,0.020,-,-,-,-,41863,981556,-,-
01b,full,2430x1520,place,0.880,0.000,-0.244,-,-,49166,1229800,60.47,-
01c,full,2600x1625,place,0.851,0.000,-0.216,-,-,51102,1267226,53.84,3.18
03,full,2460x1540,place,0.763,0.000,-0.210,0.099,-,45155,1136660,52.56,1.15
04,full,2460x1540,route,0.969,0.000,0.062,0,0,48406,1189506,53.96,-
05,full,2460x1540,route,1.063,0.000,-0.054,0,0,47898,1187610,53.91,-
06,full,2460x1540,route,0.979,0.000,0.050,0,0,48338,1190597,53.99,-
07,full,2460x1540,route,0.966,0.000,-0.019,0,0,48387,1191776,54.02,0.07
08,full,2488.8x1557.4,route,1.089,0.000,0.034,0,0,-,1192504,-,0.13
09,full,2488.8x1557.4,route,1.020,0.000,0.043,-,-,-,-,-,-
10,full,2488.8x1557.4,route,0.998,0.000,0.057,-,-,-,-,-,-
11,full,2488.8x1557.4,route,-,-,-,0,-,-,-,52.60,-
12,full,2488.8x1557.4,signoff,0.996,0.000,0.054,0,0,48726,1186264,52.60,0.13
13,full,2488.8x1557.4,signoff,0.996,0.000,0.054,0,0,48726,1186264,52.60,0.13
14,full,2488.8x1557.4,signoff,0.996,0.000,0.054,0,0,48726,1186264,52.60,0.13
15,eco,2488.8x1557.4,signoff,0.990,0.000,0.054,0,0,48825,1188245,52.65,0.13
16,full,2488.8x1557.4,signoff,0.996,0.000,0.054,0,0,48726,1186264,52.60,0.13
17,full,2488.8x1557.4,signoff,0.996,0.000,0.054,0,0,48726,1186264,52.60,0.13
17,eco,2488.8x1557.4,signoff,0.990,0.000,0.054,0,0,48825,1188245,52.65,0.13
18,cmb12,-,synth,-,-,-,-,-,40734,974058,-,-
19,cmb12,2640x1648.1,place,0.880,0.000,-0.173,-,-,49330,1253874,51.86,-
20,cmb12,2641.4x1651.9,route,1.102,0.000,0.065,0,0,53153,1312561,53.06,-
21,cmb12,2641.4x1651.9,signoff,1.074,0.000,0.059,0,0,53153,1312561,53.06,0.10
22,full,2488.8x1557.4,signoff,0.996,0.000,0.054,0,0,48726,1186264,52.60,0.13
22,eco,2488.8x1557.4,signoff,0.990,0.000,0.054,0,0,48825,1188245,52.65,0.13
22,cmb12,2641.4x1651.9,signoff,1.074,0.000,0.059,0,0,53153,1312561,53.06,0.10
23,cmb135,2641.4x1651.9,synth,-,-,-,-,-,41363,979103,-,-
24,cmb135,2641.4x1651.9,place,-0.173,-9.090,-0.192,-,-,50514,1264187,51.95,-
25,cmb135,2641.4x1651.9,cts,-0.090,-2.329,0.227,-,-,-,-,-,-
26,cmb135,2641.4x1651.9,route,-0.299,-10.170,0.017,0,0,-,-,-,-
27,cmb135,2641.4x1651.9,cts,-0.060,-1.229,0.237,-,-,-,-,-,-
28,cmb135,2641.4x1651.9,route,0.165,0.000,0.048,0,0,-,-,-,-
29,cmb135,2641.4x1651.9,route,0.058,0.000,-0.035,0,0,-,-,-,-
30,cmb135,2641.4x1651.9,route,-0.058,-0.058,0.058,0,0,-,-,-,-
31,cmb135,2641.4x1651.9,route_eco,0.096,0.000,0.070,0,0,-,-,-,-
32,cmb135,2641.4x1651.9,route_eco,0.096,0.000,0.070,0,0,-,-,-,-
33,cmb135,2641.4x1651.9,route_eco,0.088,0.000,0.083,0,0,-,-,-,-
33,cmb135,2641.4x1651.9,signoff,0.083,0.000,0.066,0,0,55589,1332457,53.52,0.11
34,full,2488.8x1557.4,signoff,0.996,0.000,0.054,0,0,48726,1186264,52.60,0.13
34,eco,2488.8x1557.4,signoff,0.990,0.000,0.054,0,0,48825,1188245,52.65,0.13
34,cmb12,2641.4x1651.9,signoff,1.074,0.000,0.059,0,0,53153,1312561,53.06,0.10
34,cmb135,2641.4x1651.9,signoff,0.083,0.000,0.066,0,0,55589,1332457,53.52,0.11
36,lp,2641.4x1651.9,cts,0.719,0.000,0.055,-,-,58043,1353945,54.01,-
36,lp,2641.4x1651.9,route,0.946,0.000,-0.017,0,0,-,-,-,-
37,lp2,2641.4x1651.9,cts,1.059,0.000,0.046,-,-,59093,1407929,55.25,-
38,lp,2641.4x1651.9,route_eco,0.946,0.000,0.105,0,0,-,-,-,-
38,lp,2641.4x1651.9,signoff,0.908,0.000,0.071,0,0,59232,1364792,54.26,0.16
39,full,2488.8x1557.4,signoff,0.996,0.000,0.054,0,0,48726,1186264,52.60,0.13
39,eco,2488.8x1557.4,signoff,0.990,0.000,0.054,0,0,48825,1188245,52.65,0.13
39,cmb12,2641.4x1651.9,signoff,1.074,0.000,0.059,0,0,53153,1312561,53.06,0.10
39,cmb135,2641.4x1651.9,signoff,0.083,0.000,0.066,0,0,55589,1332457,53.52,0.11
39,lp,2641.4x1651.9,signoff,0.908,0.000,0.071,0,0,59232,1364792,54.26,0.16
40,sp,2641.4x1651.9,route_eco,0.908,0.000,0.093,0,0,-,-,-,-
42,sp,2641.4x1651.9,route_eco,0.923,0.000,0.097,0,0,-,-,-,-
42,sp,2641.4x1651.9,signoff,0.920,0.000,0.075,0,0,59928,1388778,54.81,0.10
43,spe,2641.4x1651.9,spare_eco,0.923,0.000,0.097,0,0,-,-,-,-
43,spe,2641.4x1651.9,signoff,0.920,0.000,0.075,0,0,59928,1388778,54.81,0.10
44,sp,2641.4x1651.9,signoff,0.920,0.000,0.075,0,0,59928,1388778,54.81,0.10
45,spe,2641.4x1651.9,signoff,0.920,0.000,0.075,0,0,59928,1388778,54.81,0.10
46,full,2488.8x1557.4,signoff,0.996,0.000,0.054,0,0,48726,1186264,52.60,0.13
46,eco,2488.8x1557.4,signoff,0.990,0.000,0.054,0,0,48825,1188245,52.65,0.13
46,cmb12,2641.4x1651.9,signoff,1.074,0.000,0.059,0,0,53153,1312561,53.06,0.10
46,cmb135,2641.4x1651.9,signoff,0.083,0.000,0.066,0,0,55589,1332457,53.52,0.11
46,lp,2641.4x1651.9,signoff,0.908,0.000,0.071,0,0,59232,1364792,54.26,0.16
46,sp,2641.4x1651.9,signoff,0.920,0.000,0.075,0,0,59928,1388778,54.81,0.10
46,spe,2641.4x1651.9,signoff,0.920,0.000,0.075,0,0,59928,1388778,54.81,0.10
47,fix135,2641.4x1651.9,slack,-0.170,-,0.075,0,0,-,-,-,-
48,fix135,2641.4x1651.9,slack,-4.476,-,0.060,0,0,-,-,-,-
49,fix,2488.8x1557.4,signoff,0.820,0.000,0.077,0,0,50342,1212560,53.28,0.07
49,fixsp,2641.4x1651.9,signoff,0.732,0.000,0.089,0,0,59977,1383709,54.69,0.10
49,fix135,2641.4x1651.9,signoff,0.040,0.000,0.035,0,0,55556,1334547,53.57,0.15
50,full,2488.8x1557.4,signoff,0.996,0.000,0.054,0,0,48726,1186264,52.60,0.13
50,cmb12,2641.4x1651.9,signoff,1.074,0.000,0.059,0,0,53153,1312561,53.06,0.10
50,cmb135,2641.4x1651.9,signoff,0.083,0.000,0.066,0,0,55589,1332457,53.52,0.11
50,lp,2641.4x1651.9,signoff,0.908,0.000,0.071,0,0,59232,1364792,54.26,0.16
50,fix,2488.8x1557.4,signoff,0.820,0.000,0.077,0,0,50342,1212560,53.28,0.07
50,fixsp,2641.4x1651.9,signoff,0.732,0.000,0.089,0,0,59977,1383709,54.69,0.10
50,fix135,2641.4x1651.9,signoff,0.040,0.000,0.034,0,0,55565,1334598,53.57,0.15
