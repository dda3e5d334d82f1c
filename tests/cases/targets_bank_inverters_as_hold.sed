# The bank's inverters from synthesis renamed as if hold repair had added them
s/^\( INVx[0-9p]*_ASAP7_75t_L\) _\([0-9]*\)_ /\1 hold9\2 /
