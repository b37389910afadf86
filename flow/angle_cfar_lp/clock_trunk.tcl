# Clock trunk and taps, with a tree sized for power
source $::env(TOP_FLOW_DIR)/clock_trunk.tcl
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -buf_list $::env(CLOCK_TREE_BUFFERS) \
  -root_buf $::env(CLOCK_ROOT_BUFFER) -sink_clustering_buffer $::env(CLOCK_LEAF_BUFFER) -dont_use_dummy_load]]
puts "clock_trunk: tree buffers $::env(CLOCK_TREE_BUFFERS), root $::env(CLOCK_ROOT_BUFFER), leaves $::env(CLOCK_LEAF_BUFFER)"
