# Timing modes for repair

# Time the functional and the scan shift mode at both corners, so that every repair sees both.
# Both constraint files are read again, so that the port budgets follow the built tree.
set ::clock_tree_built 1
set_mode func
source $::env(CONSTRAINTS_SDC)
read_sdc -mode shift $::env(SHIFT_CONSTRAINTS_SDC)
foreach corner $::env(CORNERS) {
  define_scene ${corner}_shift -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
set_mode func
