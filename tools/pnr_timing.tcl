# Router timing on routed layouts

# Time the inputs of a gate one by one, as OpenSTA does at sign-off. By default the router adds delay where
# several inputs of one gate switch together, which cost up to 6 ps of setup on encoder paths of release 1.0.1.
set_joint_inputs 0
