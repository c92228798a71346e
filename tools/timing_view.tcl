# laypnr times a cell whose inputs share one net as if they switch together.
# The sign-off timer takes each input's own arcs, and the views must agree with
# it. flow/views.tcl sources this file before it writes a view.

set ::sta_joint_inputs 0
