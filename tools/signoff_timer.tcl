# Timer settings as in sign-off

# Time the inputs of a gate that carry one signal one by one. The layout tool's default takes them as
# switching together, which sign-off's timer does not, and put the partition 34 ps below sign-off's slack.
set_joint_inputs 0
