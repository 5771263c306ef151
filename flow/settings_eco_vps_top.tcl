# The ECO starts from the top's global routes, and its route, from new guides
# for every net, is the top's only detailed route. An ECO on the routed top
# that kept the unchanged wires never ended: in r30 the router stopped on a
# pin without access (DRT-1231) and then ran out of memory at 35.7 GB in its
# third pass, with about 20,000 of 73,000 nets among kept wires.
set eco_route_all 1

# hold repair sees setup at the slow corner
set eco_hold_corners {slow fast}

# outputs whose last buffer is farther from the pin get one at the pin
set eco_port_buffer_reach 20

# The main clock's data inputs keep their setup: hold buffers on their paths
# come out again after the hold repair. The AHB inputs have 1.2 ns inside and
# the scan inputs a shift clock of 10 ns, so their hold buffers stay.
set eco_hold_keep_inputs {prim_* clip_ready reissue_* rec_credit*}

# buffers at an input path's own load pin, the repair's hold buffer, whose
# delay at SS is taken as 40 ps until one has been timed there
set eco_hold_pad_cell BUFx2_ASAP7_75t_R
set eco_hold_pad_cost 40.0
set eco_hold_pad_limit 8
