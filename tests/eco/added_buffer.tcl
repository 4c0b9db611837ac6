# Added buffer

# Buffer the data net of a register, which adds a cell to the base layers
set register [lindex [register_centres] 0 0]
set net [[[$block findInst $register] findITerm D] getNet]
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets [$net getName]] -buffer_name planted_buffer -net_name planted_net
puts "eco: buffer added on [$net getName]"
