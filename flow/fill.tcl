# Fill ahead of detailed routing

# Fill every free site with plain fill cells, since decap cells break rule M1.b
filler_placement $::env(FILL_CELLS)
check_placement
