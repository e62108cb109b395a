run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,cells,record
synth-01,4ea0f0e+,llr_port,synthesis,-0.08,,,,,407596,,27237,runs/synthesis-counts.rst
synth-01,4ea0f0e+,marinduque_llr,synthesis,0.14,,,,,349309,,19280,runs/synthesis-counts.rst
sweep-02,3f618e2,llr_port,synthesis,-0.08,,,,,395159,,25744,runs/synthesis-counts.rst
sweep-02,3f618e2,marinduque_llr,synthesis,0.07,,,,,351885,,19480,runs/synthesis-counts.rst
synth-03,63f8a57+,llr_port,synthesis,-0.08,,,,,397296,,26020,runs/synthesis-counts.rst
synth-03,63f8a57+,marinduque_llr,synthesis,0.07,,,,,351885,,19480,runs/synthesis-counts.rst
place-03,63f8a57+,llr_port,placement,-0.012,-0.024,,,,482930,57.5,,runs/synthesis-counts.rst
place-03,63f8a57+,marinduque_llr,placement,0.477,0.000,,,,538140,59.1,,runs/synthesis-counts.rst
sweep-04,904d1ca+,llr_port,synthesis,-0.08,,,,,397766,,26052,runs/synthesis-counts.rst
sweep-04,904d1ca+,marinduque_llr,synthesis,0.26,,,,,352096,,19344,runs/synthesis-counts.rst
synth-05,67a6b49,llr_port,synthesis,-0.08,,,,,422165,,27997,runs/synthesis-counts.rst
synth-05,67a6b49,marinduque_llr,synthesis,0.13,,,,,357482,,19758,runs/synthesis-counts.rst
place-05,67a6b49,llr_port,placement,0.242,0.000,,,,509288,57.3,,runs/synthesis-counts.rst
place-05,67a6b49,marinduque_llr,placement,-0.456,-0.823,,,,539058,53.5,,runs/synthesis-counts.rst
synth-06,4fd50a1,llr_port,synthesis,-0.08,,,,,422165,,27997,runs/synthesis-counts.rst
synth-06,4fd50a1,marinduque_llr,synthesis,0.29,,,,,358252,,19773,runs/synthesis-counts.rst
place-04,904d1ca+,marinduque_llr,placement,0.411,0.000,,26793,,523590,53.8,,runs/placement_trials.rst
place-05b,67a6b49,marinduque_llr,placement,0.152,0.000,,63062,,542887,56.9,29005,runs/placement_trials.rst
place-07,f3f1e5d,llr_port,placement,-0.001,-0.001,,911,,514910,57.5,32116,runs/llr_port_placement.rst
place-07,4fd50a1,marinduque_llr,placement,-0.613,-2.284,,127248,,556691,58.4,30289,runs/marinduque_llr_placement.rst
place-08,c2a291a,llr_port,placement,0.348,0.000,,830,,519107,57.8,32457,runs/llr_port_placement.rst
place-08,05c5081,marinduque_llr,placement,0.024,0.000,,99199,,561941,58.6,30243,runs/marinduque_llr_placement.rst
cts-01,c2a291a,llr_port,clock tree,-0.262,-0.522,0.051,,,,,33948,runs/llr_port_clock_tree.rst
groute-01,c2a291a,llr_port,global route,-0.338,-0.674,-0.091,884,,,,34556,runs/llr_port_clock_tree.rst
place-09,05c5081,marinduque_llr,placement,0.488,0.000,,59339,,547325,57.9,29140,runs/marinduque_llr_placement.rst
place-09,e2ec971,llr_port,placement,0.368,0.000,,669,,519325,57.8,32341,runs/llr_port_placement.rst
cts-02,e2ec971,llr_port,clock tree,-0.365,-0.731,0.051,,,,,33508,runs/llr_port_clock_tree.rst
groute-02,e2ec971,llr_port,global route,-0.399,-0.799,0.053,1027,,,,34162,runs/llr_port_clock_tree.rst
droute-01,e2ec971,llr_port,detailed route,-0.375,-0.749,0.110,1028,0,541943,59.6,34381,runs/llr_port_route.rst
cts-03,e2ec971,llr_port,clock tree,-0.327,-0.655,0.050,,,,,33875,runs/llr_port_route.rst
groute-03,e2ec971,llr_port,global route,-0.377,-0.754,0.052,824,,,,34470,runs/llr_port_route.rst
droute-02,e2ec971,llr_port,detailed route,-0.358,-0.715,0.142,838,0,541181,59.6,34684,runs/llr_port_route.rst
cts-04,e2ec971,llr_port,clock tree,-0.645,-1.290,0.118,,,,,33963,runs/llr_port_route.rst
groute-04,e2ec971,llr_port,global route,-0.690,-1.380,0.022,758,,,,34753,runs/llr_port_route.rst
droute-03,e2ec971,llr_port,detailed route,-0.648,-1.297,0.065,1054,0,545772,60.0,34947,runs/llr_port_route.rst
droute-04,e2ec971,llr_port,detailed route,-0.649,-1.297,0.167,1054,0,546495,60.0,35041,runs/llr_port_route.rst
cts-05,e2ec971,llr_port,clock tree,-0.580,-1.161,0.060,,,,,34060,runs/llr_port_route.rst
groute-05,e2ec971,llr_port,global route,-0.683,-1.367,0.044,1037,,,,34882,runs/llr_port_route.rst
droute-05,e2ec971,llr_port,detailed route,-0.622,-1.243,0.178,1096,0,547805,60.1,35156,runs/llr_port_route.rst
droute-06,4b36d3c,llr_port,final,0.158,0.000,0.091,951,0,536866,59.2,34726,runs/llr_port_route.rst
droute-t1,4b36d3c,marinduque_llr,final,0.145,0.000,0.145,6769,0,515210,56.0,30058,runs/marinduque_llr_route.rst
p-1,5a0b5ec+,llr_port,final,0.463,0.000,0.230,771,0,,,,runs/floorplan_62.rst
p-a,5a0b5ec+,llr_port,final,0.376,0.000,0.239,283,0,,,,runs/floorplan_62.rst
p-b,5a0b5ec+,llr_port,final,0.175,0.000,0.251,26,0,,,,runs/floorplan_62.rst
p-b1,5a0b5ec+,llr_port,final,0.415,0.000,0.257,2,0,,,,runs/floorplan_62.rst
p-b2,5a0b5ec+,llr_port,final,0.374,0.000,0.161,1,0,,,,runs/floorplan_62.rst
p-c,5a0b5ec+,llr_port,final,0.451,0.000,0.076,0,0,,,,runs/floorplan_62.rst
outline-1,5a0b5ec+,marinduque_llr,global route,-0.610,-1.883,-0.005,5922,,,,,runs/floorplan_62.rst
outline-2,5a0b5ec+,marinduque_llr,global route,0.197,0.000,0.067,5618,,,,,runs/floorplan_62.rst
outline-3,5a0b5ec+,marinduque_llr,global route,0.050,0.000,0.055,231,,,,,runs/floorplan_62.rst
droute-07,c4582cf,llr_port,final,0.303,0.000,0.187,0,0,542300,63.3,,runs/floorplan_62.rst
droute-07,c4582cf,marinduque_llr,final,0.086,0.000,0.100,329,0,516900,62.5,,runs/floorplan_62.rst
droute-08,108574a+,marinduque_llr,final,0.236,0.000,0.053,457,613,,,,runs/floorplan_62.rst
droute-09,f6b70a2,llr_port,final,0.303,0.000,0.187,0,0,542302,63.3,,runs/floorplan_62.rst
droute-09,f6b70a2,marinduque_llr,final,0.101,0.000,0.025,374,0,518463,62.5,,runs/floorplan_62.rst
release-1.0,87361bc,llr_port,final,0.303,0.000,0.187,0,0,542302,63.3,,runs/signoff_excerpts.rst
release-1.0,87361bc,marinduque_llr,final,0.101,0.000,0.025,374,0,518463,62.5,,runs/signoff_excerpts.rst
b11-1,7d40f1a+,marinduque_llr,eco_limits,,,,65,,,,,runs/slew_extraction.rst
b11-2,7d40f1a+,marinduque_llr,final,0.215,0.000,0.231,65,0,,,,runs/slew_extraction.rst
b11-3,7d40f1a+,llr_port,final,0.461,0.000,0.380,0,0,546076,63.6,,runs/slew_extraction.rst
b11-3,7d40f1a+,marinduque_llr,final,0.215,0.000,0.231,65,0,520800,62.6,,runs/slew_extraction.rst
b12-1,7d40f1a+,marinduque_llr,final,0.150,0.000,0.257,179,0,519600,63.1,,runs/slew_extraction.rst
b12-2,7d40f1a+,marinduque_llr,final,-0.498,-0.498,0.247,263,0,,,,runs/slew_extraction.rst
b12-3,7d40f1a+,marinduque_llr,final,0.150,0.000,0.257,179,0,,,,runs/slew_extraction.rst
b12-4,7d40f1a+,marinduque_llr,final,0.150,0.000,0.257,179,0,,,,runs/slew_extraction.rst
b13,8b36f29+,marinduque_llr,final,0.215,0.000,0.231,65,0,520800,62.6,,runs/slew_extraction.rst
release-1.1,9e27f65,llr_port,final,0.461,0.000,0.380,0,0,546076,63.6,,runs/signoff_excerpts.rst
release-1.1,9e27f65,marinduque_llr,final,0.215,0.000,0.231,65,0,520800,62.6,,runs/signoff_excerpts.rst
release-1.2,58e35b9,llr_port,final,0.461,0.000,0.380,0,0,546076,63.6,,runs/signoff_excerpts.rst
release-1.2,58e35b9,marinduque_llr,final,0.215,0.000,0.231,65,0,520800,62.6,,runs/signoff_excerpts.rst
release-1.3,b864ecf,llr_port,final,0.461,0.000,0.380,0,0,546076,63.6,,runs/signoff_excerpts.rst
release-1.3,b864ecf,marinduque_llr,final,0.215,0.000,0.231,65,0,520764,62.6,,runs/signoff_excerpts.rst
release-1.3,b864ecf,llr_port_eco,eco,0.167,0.000,0.380,,0,570231,65.7,2512 added,runs/eco_revision02.rst
release-1.3,b864ecf,marinduque_llr_eco,eco,0.212,0.000,0.231,,0,520825,62.6,7 added,runs/eco_revision02.rst
g165-1,dbbd755-,marinduque_llr_165,global route,-1.350,-56.979,0.093,115,651,,,,runs/grade_165_trial.rst
g165-1,dbbd755-,llr_port_165,final,0.011,0.000,0.355,0,0,,,,runs/grade_165_trial.rst
g165-2,dbbd755-,marinduque_llr_165,routed,-0.062,,,13,0,,60.9,,runs/grade_165_trial.rst
g165-2,dbbd755-,llr_port_165,final,-0.040,-0.596,0.326,0,0,,,,runs/grade_165_trial.rst
g165-3,dbbd755-,marinduque_llr_165,detailed route,-1.531,-6.186,0.089,66,1300,,,,runs/grade_165_trial.rst
g165-4,dbbd755-,marinduque_llr_165,global route,-0.674,-19.730,0.102,177,,,,,runs/grade_165_trial.rst
g165-6,dbbd755-,llr_port_165,final,-0.158,-7.370,0.277,0,0,,,,runs/grade_165_trial.rst
g165-7,f5635e8,marinduque_llr_165,final,-0.022,-0.097,0.379,62,0,,,,runs/grade_165_trial.rst
g165-7,f5635e8,llr_port_165,final,0.122,0.000,0.255,0,0,,,,runs/grade_165_trial.rst
release-1.4,08891d4,llr_port_165,final,0.120,0.000,0.097,0,0,559670,65.0,29894,runs/signoff_excerpts.rst
release-1.4,08891d4,marinduque_llr_165,final,0.069,0.000,0.121,4,0,527326,63.1,19967,runs/signoff_excerpts.rst
eco-03,9952eab,llr_port_eco,final,-5.654,-1119.298,0.395,,20596,,,,runs/revision02_ports.rst
g165-8,9952eab,llr_port_165,clock tree,,,,,,,,,runs/revision02_ports.rst
g165-9,647391f-,marinduque_llr_165,final,-0.251,-2.773,0.343,,0,,,,runs/revision02_ports.rst
g165-10,647391f,marinduque_llr_165,final,-0.061,-0.450,0.242,,0,,,,runs/revision02_ports.rst
r150-1,498158b-,llr_port_eco,final,-0.028,-0.048,0.358,,0,,,,runs/revision02_ports.rst
g165-11,cd9e796,llr_port_165,final,-0.132,-1.560,0.252,,0,,,,runs/revision02_ports.rst
g165-11,cd9e796,marinduque_llr_165,final,-0.040,-0.272,0.361,,0,,,,runs/revision02_ports.rst
r150-2,0c32c98,llr_port_eco,final,0.220,0.000,0.361,,0,552605,63.6,35637,runs/revision02_ports.rst
r150-2,0c32c98,marinduque_llr_eco,final,0.409,0.000,0.373,,0,474313,59.6,25666,runs/revision02_ports.rst
g165-12,0c32c98,llr_port_165,final,-0.038,-0.222,0.252,,0,553537,63.2,35939,runs/revision02_ports.rst
g165-12,0c32c98,marinduque_llr_165,final,-0.030,-0.193,0.227,,0,474346,59.3,25717,runs/revision02_ports.rst
r150-3,a0bef0e,llr_port_eco,final,0.224,0.000,0.370,,0,549709,64.6,35448,runs/revision02_ports.rst
r150-3,a0bef0e,marinduque_llr_eco,final,0.389,0.000,0.372,,0,473333,60.3,25655,runs/revision02_ports.rst
g165-13,a0bef0e,llr_port_165,final,0.015,0.000,0.347,,0,561159,65.1,36238,runs/revision02_ports.rst
g165-13,a0bef0e,marinduque_llr_165,final,0.049,0.000,0.239,,0,473065,60.0,25664,runs/revision02_ports.rst
r150-4,f12dd93,llr_port_eco,clock tree,,,,,,,,,runs/revision02_ports.rst
r150-4,a0556e6,llr_port_eco,final,0.162,0.000,0.313,,0,,,,runs/revision02_ports.rst
r150-4,a0556e6,marinduque_llr_eco,final,0.418,0.000,0.244,,0,,,,runs/revision02_ports.rst
g165-14,a0556e6,llr_port_165,final,0.043,0.000,0.363,,0,,,,runs/revision02_ports.rst
g165-14,a0556e6,marinduque_llr_165,final,-0.094,-0.932,0.346,,0,,,,runs/revision02_ports.rst
g165-14,c3676a1,marinduque_llr_165,final,0.048,0.000,0.346,,0,,,,runs/revision02_ports.rst
r150-5,efbb6f7,llr_port_eco,final,0.301,0.000,0.298,,0,,67.2,,runs/revision02_ports.rst
r150-5,efbb6f7,marinduque_llr_eco,final,0.302,0.000,0.231,,0,,63.1,,runs/revision02_ports.rst
g165-15,efbb6f7,llr_port_165,final,0.057,0.000,0.388,,0,,67.4,,runs/revision02_ports.rst
g165-15,efbb6f7,marinduque_llr_165,final,0.099,0.000,0.249,,0,,63.2,,runs/revision02_ports.rst
r150-6,53fcf56,llr_port_eco,clock tree,,,,,,,,32025,runs/revision02_ports.rst
g165-16,53fcf56,llr_port_165,floorplan,,,,,,,,32645,runs/revision02_ports.rst
r150-6,9aae16a,llr_port_eco,final,0.157,0.000,0.361,0,0,,69.0,32020,runs/revision02_ports.rst
r150-6,9aae16a,marinduque_llr_eco,final,0.555,0.000,0.210,376,0,,63.1,20134,runs/revision02_ports.rst
g165-16,9aae16a,llr_port_165,final,0.077,0.000,0.361,1,0,,68.1,32206,runs/revision02_ports.rst
g165-16,9aae16a,marinduque_llr_165,final,0.004,0.000,0.260,29,0,,,20144,runs/revision02_ports.rst
g165-16,d706f65,marinduque_llr_165,final,0.043,0.000,0.260,29,0,,,20144,runs/revision02_ports.rst
g165-16,7ef039d,marinduque_llr_165,final,0.004,0.000,0.260,29,0,,,20144,runs/revision02_ports.rst
r150-7,d8b7d31,marinduque_llr_eco,final,0.588,0.000,0.224,398,0,,,20134,runs/revision02_ports.rst
g165-17,d8b7d31,marinduque_llr_165,final,-0.004,-0.014,0.357,36,0,,,20144,runs/revision02_ports.rst
g165-17,6dde577,marinduque_llr_165,final,0.020,0.000,0.357,36,0,,,20144,runs/revision02_ports.rst
