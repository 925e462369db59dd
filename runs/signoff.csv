name,figure,value
lze-base,bench_lane_chunk_cycles,74296
lze-base,cell_area_um2,12549
lze-base,core_area_um2,53214.7
lze-base,die_area_um2,55267.3
lze-base,excepted_endpoints,374
lze-base,exceptions,10
lze-base,hold_slack_ns,0.012166
lze-base,max_delays_ns,0.952
lze-base,period_ns,0.952
lze-base,power_mw,200.721
lze-base,setup_slack_ns,0.039287
lze-base,synth_cells,69009
lze-base,timed_endpoints,67731
lze-base,wire_length_um,730165
lze-drop,bench_lane_chunk_cycles,74296
lze-drop,cell_area_um2,12795.9
lze-drop,core_area_um2,53214.7
lze-drop,die_area_um2,55267.3
lze-drop,excepted_endpoints,374
lze-drop,exceptions,10
lze-drop,hold_slack_ns,0.012672
lze-drop,max_delays_ns,0.952
lze-drop,period_ns,0.952
lze-drop,power_mw,202.023
lze-drop,setup_slack_ns,0.043031
lze-drop,synth_cells,70704
lze-drop,timed_endpoints,68883
lze-drop,wire_length_um,731907
lze-eco-base,bench_lane_chunk_cycles,74296
lze-eco-base,cell_area_um2,12614.9
lze-eco-base,core_area_um2,53214.7
lze-eco-base,die_area_um2,55267.3
lze-eco-base,excepted_endpoints,442
lze-eco-base,exceptions,10
lze-eco-base,hold_slack_ns,0.012789
lze-eco-base,max_delays_ns,0.952
lze-eco-base,period_ns,0.952
lze-eco-base,power_mw,200.742
lze-eco-base,setup_slack_ns,0.032271
lze-eco-base,synth_cells,69192
lze-eco-base,timed_endpoints,67941
lze-eco-base,wire_length_um,773507
lze-eco-drop,bench_lane_chunk_cycles,74296
lze-eco-drop,cell_area_um2,12857.9
lze-eco-drop,core_area_um2,53214.7
lze-eco-drop,die_area_um2,55267.3
lze-eco-drop,excepted_endpoints,442
lze-eco-drop,exceptions,10
lze-eco-drop,hold_slack_ns,0.012692
lze-eco-drop,max_delays_ns,0.952
lze-eco-drop,period_ns,0.952
lze-eco-drop,power_mw,202.038
lze-eco-drop,setup_slack_ns,0.042979
lze-eco-drop,synth_cells,70499
lze-eco-drop,timed_endpoints,69093
lze-eco-drop,wire_length_um,773530
lze-eco2-base,bench_lane_chunk_cycles,74296
lze-eco2-base,cell_area_um2,12593.4
lze-eco2-base,core_area_um2,53214.7
lze-eco2-base,die_area_um2,55267.3
lze-eco2-base,excepted_endpoints,436
lze-eco2-base,exceptions,10
lze-eco2-base,hold_slack_ns,0.009346
lze-eco2-base,max_delays_ns,0.869
lze-eco2-base,period_ns,0.869
lze-eco2-base,power_mw,210.688
lze-eco2-base,setup_slack_ns,0.027161
lze-eco2-base,synth_cells,69741
lze-eco2-base,timed_endpoints,67938
lze-eco2-base,wire_length_um,727083
lze-eco2-drop,bench_lane_chunk_cycles,74296
lze-eco2-drop,cell_area_um2,12930.5
lze-eco2-drop,core_area_um2,53214.7
lze-eco2-drop,die_area_um2,55267.3
lze-eco2-drop,excepted_endpoints,436
lze-eco2-drop,exceptions,10
lze-eco2-drop,hold_slack_ns,0.014526
lze-eco2-drop,max_delays_ns,0.869
lze-eco2-drop,period_ns,0.869
lze-eco2-drop,power_mw,210.414
lze-eco2-drop,setup_slack_ns,0.021332
lze-eco2-drop,synth_cells,71460
lze-eco2-drop,timed_endpoints,69090
lze-eco2-drop,wire_length_um,736044
lze-fast-base,bench_lane_chunk_cycles,74296
lze-fast-base,cell_area_um2,12553.1
lze-fast-base,core_area_um2,53214.7
lze-fast-base,die_area_um2,55267.3
lze-fast-base,excepted_endpoints,436
lze-fast-base,exceptions,10
lze-fast-base,hold_slack_ns,0.013668
lze-fast-base,max_delays_ns,0.869
lze-fast-base,period_ns,0.869
lze-fast-base,power_mw,209.341
lze-fast-base,setup_slack_ns,0.018817
lze-fast-base,synth_cells,69989
lze-fast-base,timed_endpoints,67938
lze-fast-base,wire_length_um,708783
lze-fast-drop,bench_lane_chunk_cycles,74296
lze-fast-drop,cell_area_um2,12749.7
lze-fast-drop,core_area_um2,53214.7
lze-fast-drop,die_area_um2,55267.3
lze-fast-drop,excepted_endpoints,436
lze-fast-drop,exceptions,10
lze-fast-drop,hold_slack_ns,0.009996
lze-fast-drop,max_delays_ns,0.869
lze-fast-drop,period_ns,0.869
lze-fast-drop,power_mw,210.139
lze-fast-drop,setup_slack_ns,0.040054
lze-fast-drop,synth_cells,71438
lze-fast-drop,timed_endpoints,69090
lze-fast-drop,wire_length_um,722625
lze-g125-base,bench_lane_chunk_cycles,74296
lze-g125-base,cell_area_um2,12044.9
lze-g125-base,core_area_um2,51769.6
lze-g125-base,die_area_um2,53789.1
lze-g125-base,excepted_endpoints,438
lze-g125-base,exceptions,10
lze-g125-base,hold_slack_ns,0.004979
lze-g125-base,max_delays_ns,0.8
lze-g125-base,period_ns,0.8
lze-g125-base,power_mw,157.593
lze-g125-base,setup_slack_ns,0.014144
lze-g125-base,synth_cells,57291
lze-g125-base,timed_endpoints,68703
lze-g125-base,wire_length_um,696992
lze-g125-drop,bench_lane_chunk_cycles,74296
lze-g125-drop,cell_area_um2,12303.1
lze-g125-drop,core_area_um2,51769.6
lze-g125-drop,die_area_um2,53789.1
lze-g125-drop,excepted_endpoints,438
lze-g125-drop,exceptions,10
lze-g125-drop,hold_slack_ns,0.006646
lze-g125-drop,max_delays_ns,0.8
lze-g125-drop,period_ns,0.8
lze-g125-drop,power_mw,158.865
lze-g125-drop,setup_slack_ns,0.020185
lze-g125-drop,synth_cells,60023
lze-g125-drop,timed_endpoints,69855
lze-g125-drop,wire_length_um,719000
lze-g125b-base,bench_lane_chunk_cycles,74296
lze-g125b-base,cell_area_um2,12001.2
lze-g125b-base,core_area_um2,51769.6
lze-g125b-base,die_area_um2,53789.1
lze-g125b-base,excepted_endpoints,438
lze-g125b-base,exceptions,10
lze-g125b-base,hold_slack_ns,0.005744
lze-g125b-base,max_delays_ns,0.8
lze-g125b-base,period_ns,0.8
lze-g125b-base,power_mw,158.579
lze-g125b-base,setup_slack_ns,0.02151
lze-g125b-base,synth_cells,57291
lze-g125b-base,timed_endpoints,68703
lze-g125b-base,wire_length_um,696492
lze-g125b-drop,bench_lane_chunk_cycles,74296
lze-g125b-drop,cell_area_um2,12266
lze-g125b-drop,core_area_um2,51769.6
lze-g125b-drop,die_area_um2,53789.1
lze-g125b-drop,excepted_endpoints,438
lze-g125b-drop,exceptions,10
lze-g125b-drop,hold_slack_ns,0.004416
lze-g125b-drop,max_delays_ns,0.8
lze-g125b-drop,period_ns,0.8
lze-g125b-drop,power_mw,159.956
lze-g125b-drop,setup_slack_ns,0.028482
lze-g125b-drop,synth_cells,60023
lze-g125b-drop,timed_endpoints,69855
lze-g125b-drop,wire_length_um,715864
lze-lp-base,bench_lane_chunk_cycles,74296
lze-lp-base,cell_area_um2,12693.3
lze-lp-base,core_area_um2,53214.7
lze-lp-base,die_area_um2,55267.3
lze-lp-base,excepted_endpoints,444
lze-lp-base,exceptions,10
lze-lp-base,hold_slack_ns,0.013882
lze-lp-base,max_delays_ns,0.869
lze-lp-base,period_ns,0.869
lze-lp-base,power_mw,163.981
lze-lp-base,setup_slack_ns,0.04024
lze-lp-base,synth_cells,69421
lze-lp-base,timed_endpoints,67982
lze-lp-base,wire_length_um,727018
lze-lp-drop,bench_lane_chunk_cycles,74296
lze-lp-drop,cell_area_um2,12854.9
lze-lp-drop,core_area_um2,53214.7
lze-lp-drop,die_area_um2,55267.3
lze-lp-drop,excepted_endpoints,436
lze-lp-drop,exceptions,10
lze-lp-drop,hold_slack_ns,0.011168
lze-lp-drop,max_delays_ns,0.869
lze-lp-drop,period_ns,0.869
lze-lp-drop,power_mw,163.778
lze-lp-drop,setup_slack_ns,0.037639
lze-lp-drop,synth_cells,70411
lze-lp-drop,timed_endpoints,69130
lze-lp-drop,wire_length_um,727441
lze-narrow-base,bench_lane_chunk_cycles,74296
lze-narrow-base,cell_area_um2,12133
lze-narrow-base,core_area_um2,51769.6
lze-narrow-base,die_area_um2,53789.1
lze-narrow-base,excepted_endpoints,438
lze-narrow-base,exceptions,10
lze-narrow-base,hold_slack_ns,0.009604
lze-narrow-base,max_delays_ns,0.869
lze-narrow-base,period_ns,0.869
lze-narrow-base,power_mw,153.545
lze-narrow-base,setup_slack_ns,0.04596
lze-narrow-base,synth_cells,57291
lze-narrow-base,timed_endpoints,68703
lze-narrow-base,wire_length_um,708779
lze-narrow-drop,bench_lane_chunk_cycles,74296
lze-narrow-drop,cell_area_um2,12309.5
lze-narrow-drop,core_area_um2,51769.6
lze-narrow-drop,die_area_um2,53789.1
lze-narrow-drop,excepted_endpoints,438
lze-narrow-drop,exceptions,10
lze-narrow-drop,hold_slack_ns,0.013903
lze-narrow-drop,max_delays_ns,0.869
lze-narrow-drop,period_ns,0.869
lze-narrow-drop,power_mw,154.669
lze-narrow-drop,setup_slack_ns,0.026935
lze-narrow-drop,synth_cells,58138
lze-narrow-drop,timed_endpoints,69855
lze-narrow-drop,wire_length_um,705696
lze-r18-base,bench_lane_chunk_cycles,74296
lze-r18-base,cell_area_um2,12130.1
lze-r18-base,core_area_um2,51769.6
lze-r18-base,die_area_um2,53789.1
lze-r18-base,excepted_endpoints,870
lze-r18-base,exceptions,10
lze-r18-base,hold_slack_ns,0.005311
lze-r18-base,max_delays_ns,10.8
lze-r18-base,period_ns,0.8
lze-r18-base,power_mw,160.444
lze-r18-base,setup_slack_ns,0.015827
lze-r18-base,synth_cells,57732
lze-r18-base,timed_endpoints,84346
lze-r18-base,wire_length_um,710896
lze-r18-drop,bench_lane_chunk_cycles,74296
lze-r18-drop,cell_area_um2,12590.6
lze-r18-drop,core_area_um2,51769.6
lze-r18-drop,die_area_um2,53789.1
lze-r18-drop,excepted_endpoints,870
lze-r18-drop,exceptions,10
lze-r18-drop,hold_slack_ns,0.006518
lze-r18-drop,max_delays_ns,10.8
lze-r18-drop,period_ns,0.8
lze-r18-drop,power_mw,160.428
lze-r18-drop,setup_slack_ns,0.00967
lze-r18-drop,synth_cells,59878
lze-r18-drop,timed_endpoints,85786
lze-r18-drop,wire_length_um,722327
lze-r19-base,bench_lane_chunk_cycles,74296
lze-r19-base,cell_area_um2,12175.1
lze-r19-base,core_area_um2,51769.6
lze-r19-base,die_area_um2,53789.1
lze-r19-base,excepted_endpoints,870
lze-r19-base,exceptions,10
lze-r19-base,hold_slack_ns,0.005287
lze-r19-base,max_delays_ns,10.8
lze-r19-base,period_ns,0.8
lze-r19-base,power_mw,159.965
lze-r19-base,setup_slack_ns,0.022713
lze-r19-base,synth_cells,57884
lze-r19-base,timed_endpoints,84346
lze-r19-base,wire_length_um,708360
lze-r19-drop,bench_lane_chunk_cycles,74296
lze-r19-drop,cell_area_um2,12547.5
lze-r19-drop,core_area_um2,51769.6
lze-r19-drop,die_area_um2,53789.1
lze-r19-drop,excepted_endpoints,870
lze-r19-drop,exceptions,10
lze-r19-drop,hold_slack_ns,0.005321
lze-r19-drop,max_delays_ns,10.8
lze-r19-drop,period_ns,0.8
lze-r19-drop,power_mw,160.636
lze-r19-drop,setup_slack_ns,0.014601
lze-r19-drop,synth_cells,59771
lze-r19-drop,timed_endpoints,85786
lze-r19-drop,wire_length_um,701527
lze-spare-base,bench_lane_chunk_cycles,74296
lze-spare-base,cell_area_um2,12593.4
lze-spare-base,core_area_um2,53214.7
lze-spare-base,die_area_um2,55267.3
lze-spare-base,excepted_endpoints,436
lze-spare-base,exceptions,10
lze-spare-base,hold_slack_ns,0.009305
lze-spare-base,max_delays_ns,0.869
lze-spare-base,period_ns,0.869
lze-spare-base,power_mw,210.683
lze-spare-base,setup_slack_ns,0.033043
lze-spare-base,synth_cells,69989
lze-spare-base,timed_endpoints,67938
lze-spare-base,wire_length_um,721880
lze-spare-drop,bench_lane_chunk_cycles,74296
lze-spare-drop,cell_area_um2,12930.5
lze-spare-drop,core_area_um2,53214.7
lze-spare-drop,die_area_um2,55267.3
lze-spare-drop,excepted_endpoints,436
lze-spare-drop,exceptions,10
lze-spare-drop,hold_slack_ns,0.014526
lze-spare-drop,max_delays_ns,0.869
lze-spare-drop,period_ns,0.869
lze-spare-drop,power_mw,210.409
lze-spare-drop,setup_slack_ns,0.030207
lze-spare-drop,synth_cells,71438
lze-spare-drop,timed_endpoints,69090
lze-spare-drop,wire_length_um,728988
