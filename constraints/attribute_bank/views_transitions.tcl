# input transitions of the partition's timing views, read by flow/abstract.tcl after views.sdc
# (a file of its own, since every SDC file of the level is an input of its placement)
# the view's setup and hold times at each data input are tables over the input's transition (ps),
# one write_timing_model run a point (flow/abstract_slew.tcl), and each data input gets the last point as
# its max_transition: the partition is signed off with a BUFx2 at each input, and a scalar view
# taken at no transition hid the port buffers' delay at the slews that the top delivered (up to
# 599 ps at a scan input and 257 ps at a read-row input, where flat timing read setup -22.1 ps)
set ::views_input_transitions {10.0 40.0 80.0 160.0 240.0 320.0}
