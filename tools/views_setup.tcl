# Timer settings for the timing views

# Time the inputs of a gate that carry one signal one by one, as OpenSTA does
# laypnr times them as switching together unless told otherwise, which hastens some early edges. On the layout of
# run r28 that took 5.1 ps off the hold slack of out_ready at SS in the view, where sign-off's timer sees none of it.
set_joint_inputs 0
