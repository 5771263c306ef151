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
# come out again after the hold repair. The scan inputs are among them, since
# in the functional mode their paths to the chains' first scan inputs are
# timed at half the period like the other test pins. Their shift-mode hold
# buffers took scan_in[56]'s setup to -56.4 ps in r40. The AHB inputs have
# 1.2 ns inside, so their hold buffers stay.
set eco_hold_keep_inputs {prim_* clip_ready reissue_* rec_credit* scan_in*}

# Buffers at an input path's own load pin. An SLVT buffer gives about 1.8 ps
# of delay at SS for each picosecond at FF, where the RVT one gives 2.1, so
# the setup that a path has buys more hold. Its delay at SS is taken as 25 ps
# until one has been timed there.
set eco_hold_pad_cell BUFx2_ASAP7_75t_SL
set eco_hold_pad_cost 25.0
set eco_hold_pad_limit 8

# Late port registers' leaf buffers move to an earlier net of their tree
# within 40 um that has at most 12 loads and clocks no register itself. The
# registers behind an input aim 15 ps below the mean, a third of the
# 45.5 ps bound, and the others at 30 ps after it at most.
set eco_advance_reach 40.0
set eco_advance_fanout 12
set eco_input_clock_target -15.0

# Changed clock nets are timed on Steiner trees priced on M5, where the
# router puts most of the tree's vertical wire (20,452 of the 26,523 um of
# the lines down the spine in r40), and not on M6 as the tree stage plans
# them.
set eco_clock_wire_layer M5
