target,level,figure,value,limit,result,run
channels,dfu_top,widest channel um,10.800,<= 12,pass,targets_partitions
hold_buffers,dfu_bank,hold buffer area %,6.14,< 10,pass,targets_partitions
hold_buffers,dfu_fe,hold buffer area %,3.61,< 10,pass,targets_partitions
insertion,dfu_bank,FF max insertion ps,355.9,<= 595,pass,targets_partitions
insertion,dfu_bank,SS max insertion ps,456.8,<= 595,pass,targets_partitions
insertion,dfu_fe,FF max insertion ps,403.6,<= 595,pass,targets_partitions
insertion,dfu_fe,SS max insertion ps,522.1,<= 595,pass,targets_partitions
skew,dfu_bank,FF dfu_bank register spread ps,6.2,<= 100,pass,targets_partitions
skew,dfu_bank,SS dfu_bank register spread ps,11.1,<= 100,pass,targets_partitions
skew,dfu_fe,FF dfu_fe register spread ps,11.9,<= 100,pass,targets_partitions
skew,dfu_fe,SS dfu_fe register spread ps,19.3,<= 100,pass,targets_partitions
slvt,dfu_bank,SLVT cells %,0.04,<= 28,pass,targets_partitions
slvt,dfu_fe,SLVT cells %,1.34,<= 28,pass,targets_partitions
slvt,unit,SLVT cells %,0.85,<= 28,pass,targets_partitions
timing,dfu_bank,func FF hold TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_bank,func FF hold WNS ps,0.71,>= 0,pass,targets_partitions
timing,dfu_bank,func FF setup TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_bank,func FF setup WNS ps,199.38,>= 0,pass,targets_partitions
timing,dfu_bank,func SS hold TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_bank,func SS hold WNS ps,5.36,>= 0,pass,targets_partitions
timing,dfu_bank,func SS setup TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_bank,func SS setup WNS ps,72.08,>= 0,pass,targets_partitions
timing,dfu_bank,scan FF hold TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_bank,scan FF hold WNS ps,5.98,>= 0,pass,targets_partitions
timing,dfu_bank,scan FF setup TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_bank,scan FF setup WNS ps,9199.47,>= 0,pass,targets_partitions
timing,dfu_bank,scan SS hold TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_bank,scan SS hold WNS ps,23.25,>= 0,pass,targets_partitions
timing,dfu_bank,scan SS setup TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_bank,scan SS setup WNS ps,9071.89,>= 0,pass,targets_partitions
timing,dfu_fe,func FF hold TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_fe,func FF hold WNS ps,1.98,>= 0,pass,targets_partitions
timing,dfu_fe,func FF setup TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_fe,func FF setup WNS ps,165.58,>= 0,pass,targets_partitions
timing,dfu_fe,func SS hold TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_fe,func SS hold WNS ps,12.70,>= 0,pass,targets_partitions
timing,dfu_fe,func SS setup TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_fe,func SS setup WNS ps,44.08,>= 0,pass,targets_partitions
timing,dfu_fe,scan FF hold TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_fe,scan FF hold WNS ps,1.98,>= 0,pass,targets_partitions
timing,dfu_fe,scan FF setup TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_fe,scan FF setup WNS ps,5757.50,>= 0,pass,targets_partitions
timing,dfu_fe,scan SS hold TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_fe,scan SS hold WNS ps,12.70,>= 0,pass,targets_partitions
timing,dfu_fe,scan SS setup TNS ps,0.00,>= 0,pass,targets_partitions
timing,dfu_fe,scan SS setup WNS ps,5655.85,>= 0,pass,targets_partitions
utilization,dfu_bank,starting utilization %,51.98,52 +- 1,pass,targets_partitions
utilization,dfu_fe,starting utilization %,52.56,52 +- 1,pass,targets_partitions
