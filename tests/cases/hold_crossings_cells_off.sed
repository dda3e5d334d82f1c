# A cells report of another layout, with 109 hold buffers fewer
s/^hold buffers [0-9]*, area [0-9.]* um2, [0-9.]*% of cell area$/hold buffers 4200, area 283.0 um2, 8.47% of cell area/
