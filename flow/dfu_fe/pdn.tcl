# Front-end power grid: the common partition grid
source $flow/lib/pdn_partition.tcl
