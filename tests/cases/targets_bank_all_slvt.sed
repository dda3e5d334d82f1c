# Every LVT cell of the bank swapped for its SLVT twin
s/_ASAP7_75t_L /_ASAP7_75t_SL /
