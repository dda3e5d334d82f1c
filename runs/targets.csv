target,level,figure,value,limit,result,run
channels,dfu_top,widest channel um,11.892,<= 12,pass,targets_flat
clock_tree,dfu_bank,clock pins off the tree,0,0,pass,targets_partitions
clock_tree,dfu_bank,stray clock loads,0,0,pass,targets_partitions
clock_tree,dfu_fe,clock pins off the tree,0,0,pass,targets_partitions
clock_tree,dfu_fe,stray clock loads,0,0,pass,targets_partitions
clock_tree,dfu_top,clock pins off the tree,0,0,pass,targets_flat
clock_tree,dfu_top,stray clock loads,0,0,pass,targets_flat
hold_buffers,dfu_bank,hold buffer area %,6.21,< 10,pass,targets_partitions
hold_buffers,dfu_fe,hold buffer area %,2.97,< 10,pass,targets_partitions
hold_buffers,dfu_top,hold buffer area %,1.85,< 10,pass,targets_flat
insertion,dfu_bank,FF max insertion ps,363.0,<= 595,pass,targets_partitions
insertion,dfu_bank,SS max insertion ps,458.3,<= 595,pass,targets_partitions
insertion,dfu_fe,FF max insertion ps,356.7,<= 595,pass,targets_partitions
insertion,dfu_fe,SS max insertion ps,436.3,<= 595,pass,targets_partitions
insertion,dfu_top,FF max insertion ps,306.1,<= 595,pass,targets_flat
insertion,dfu_top,SS max insertion ps,463.9,<= 595,pass,targets_flat
insertion,dfu_top,SS query_ready$_DFF_P_ branch ps,133.2,120 to 170,pass,targets_flat
port,dfu_top,func FF query_ready hold slack ps,124.43,>= 0,pass,targets_flat
port,dfu_top,func FF query_ready setup slack ps,166.75,>= 0,pass,targets_flat
port,dfu_top,func SS query_ready hold slack ps,189.88,>= 0,pass,targets_flat
port,dfu_top,func SS query_ready setup slack ps,88.76,>= 0,pass,targets_flat
port,dfu_top,scan FF query_ready hold slack ps,124.43,>= 0,pass,targets_flat
port,dfu_top,scan FF query_ready setup slack ps,9166.75,>= 0,pass,targets_flat
port,dfu_top,scan SS query_ready hold slack ps,189.88,>= 0,pass,targets_flat
port,dfu_top,scan SS query_ready setup slack ps,9088.76,>= 0,pass,targets_flat
skew,dfu_bank,FF dfu_bank register spread ps,8.5,<= 100,pass,targets_partitions
skew,dfu_bank,SS dfu_bank register spread ps,9.8,<= 100,pass,targets_partitions
skew,dfu_fe,FF dfu_fe register spread ps,19.4,<= 100,pass,targets_partitions
skew,dfu_fe,SS dfu_fe register spread ps,18.3,<= 100,pass,targets_partitions
skew,dfu_top,FF dfu_top register spread ps,22.8,<= 100,pass,targets_flat
skew,dfu_top,FF flat register spread ps,25.6,<= 100,pass,targets_flat
skew,dfu_top,FF u_bank0 register spread ps,8.5,<= 100,pass,targets_flat
skew,dfu_top,FF u_bank1 register spread ps,8.5,<= 100,pass,targets_flat
skew,dfu_top,FF u_bank2 register spread ps,8.5,<= 100,pass,targets_flat
skew,dfu_top,FF u_bank3 register spread ps,8.5,<= 100,pass,targets_flat
skew,dfu_top,FF u_fe register spread ps,19.4,<= 100,pass,targets_flat
skew,dfu_top,SS dfu_top register spread ps,29.0,<= 100,pass,targets_flat
skew,dfu_top,SS flat register spread ps,48.7,<= 100,pass,targets_flat
skew,dfu_top,SS u_bank0 register spread ps,9.8,<= 100,pass,targets_flat
skew,dfu_top,SS u_bank1 register spread ps,9.8,<= 100,pass,targets_flat
skew,dfu_top,SS u_bank2 register spread ps,9.8,<= 100,pass,targets_flat
skew,dfu_top,SS u_bank3 register spread ps,9.8,<= 100,pass,targets_flat
skew,dfu_top,SS u_fe register spread ps,18.3,<= 100,pass,targets_flat
slvt,dfu_bank,SLVT cells %,0.14,<= 28,pass,targets_flat
slvt,dfu_fe,SLVT cells %,2.90,<= 28,pass,targets_flat
slvt,dfu_top,SLVT cells %,2.87,<= 28,pass,targets_flat
slvt,unit,SLVT cells %,2.07,<= 28,pass,targets_flat
timing,dfu_bank,func FF hold TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_bank,func FF hold WNS ps,7.17,>= 0,pass,targets_partitions
timing,dfu_bank,func FF setup TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_bank,func FF setup WNS ps,191.48,>= 0,pass,targets_partitions
timing,dfu_bank,func SS hold TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_bank,func SS hold WNS ps,19.68,>= 0,pass,targets_partitions
timing,dfu_bank,func SS setup TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_bank,func SS setup WNS ps,66.67,>= 0,pass,targets_partitions
timing,dfu_bank,scan FF hold TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_bank,scan FF hold WNS ps,7.17,>= 0,pass,targets_partitions
timing,dfu_bank,scan FF setup TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_bank,scan FF setup WNS ps,5778.76,>= 0,pass,targets_partitions
timing,dfu_bank,scan SS hold TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_bank,scan SS hold WNS ps,19.68,>= 0,pass,targets_partitions
timing,dfu_bank,scan SS setup TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_bank,scan SS setup WNS ps,5707.15,>= 0,pass,targets_partitions
timing,dfu_fe,func FF hold TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_fe,func FF hold WNS ps,4.42,>= 0,pass,targets_partitions
timing,dfu_fe,func FF setup TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_fe,func FF setup WNS ps,178.76,>= 0,pass,targets_partitions
timing,dfu_fe,func SS hold TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_fe,func SS hold WNS ps,18.12,>= 0,pass,targets_partitions
timing,dfu_fe,func SS setup TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_fe,func SS setup WNS ps,47.92,>= 0,pass,targets_partitions
timing,dfu_fe,scan FF hold TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_fe,scan FF hold WNS ps,4.42,>= 0,pass,targets_partitions
timing,dfu_fe,scan FF setup TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_fe,scan FF setup WNS ps,5730.21,>= 0,pass,targets_partitions
timing,dfu_fe,scan SS hold TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_fe,scan SS hold WNS ps,18.12,>= 0,pass,targets_partitions
timing,dfu_fe,scan SS setup TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_fe,scan SS setup WNS ps,5618.14,>= 0,pass,targets_partitions
timing,dfu_top,func FF hold TNS ps,0.00,>= 0,pass,targets_flat
timing,dfu_top,func FF hold WNS ps,7.06,>= 0,pass,targets_flat
timing,dfu_top,func FF setup TNS ps,0.00,>= 0,pass,targets_flat
timing,dfu_top,func FF setup WNS ps,166.75,>= 0,pass,targets_flat
timing,dfu_top,func SS hold TNS ps,0.00,>= 0,pass,targets_flat
timing,dfu_top,func SS hold WNS ps,18.66,>= 0,pass,targets_flat
timing,dfu_top,func SS setup TNS ps,0.00,>= 0,pass,targets_flat
timing,dfu_top,func SS setup WNS ps,41.38,>= 0,pass,targets_flat
timing,dfu_top,scan FF hold TNS ps,0.00,>= 0,pass,targets_flat
timing,dfu_top,scan FF hold WNS ps,7.06,>= 0,pass,targets_flat
timing,dfu_top,scan FF setup TNS ps,0.00,>= 0,pass,targets_flat
timing,dfu_top,scan FF setup WNS ps,754.65,>= 0,pass,targets_flat
timing,dfu_top,scan SS hold TNS ps,0.00,>= 0,pass,targets_flat
timing,dfu_top,scan SS hold WNS ps,18.66,>= 0,pass,targets_flat
timing,dfu_top,scan SS setup TNS ps,0.00,>= 0,pass,targets_flat
timing,dfu_top,scan SS setup WNS ps,559.60,>= 0,pass,targets_flat
utilization,dfu_bank,starting utilization %,51.92,52 +- 1,pass,targets_partitions
utilization,dfu_fe,starting utilization %,52.60,52 +- 1,pass,targets_partitions
