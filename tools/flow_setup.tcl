# Timer settings of every flow stage

# Load the platform's own set-up, which this file stands in for
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Time the inputs of a gate that carry one signal one by one, as sign-off's timer does
# laypnr times them as switching together unless told otherwise. On the release 1.1 layout of nlf_p8 that read a
# full-adder path of the requant lanes 7.9 ps short of sign-off's slack at SS (run r49).
set_joint_inputs 0
