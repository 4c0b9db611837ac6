# Clock tree options

# Build without trading skew for timing, since the flow balances the branches itself, and even the trees out.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $tree_buffers -no_timing -max_skew 0.1 \
    -distance_between_buffers $clock_buffer_distance
repair_clock_tree -max_skew 0.1 -no_timing -rounds 4
puts "hook: clock trees built without useful skew and evened out"
