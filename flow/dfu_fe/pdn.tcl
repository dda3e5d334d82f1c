# Front-end power grid: the common partition grid

# The register files draw the most current a square um. M5 straps at half
# the partition pitch double the rail-to-strap via stacks, which carry most of
# the drop.
set m5_pitch 2.7
source $flow/lib/pdn_partition.tcl
