# Settings that make a laypnr timing session time as sign-off's timer does. A session that compares
# its slack with sign-off's figures sources this file after it reads the libraries.
#
# laypnr times the inputs of a gate that carry one signal as switching together (set_joint_inputs 1,
# its default); sign-off's timer takes them one by one. On the partition's u_normflow carry chain the
# joint inputs added up to 17 ps a gate at the slow corner, and the hand-off parasitics read 34 ps
# below sign-off's slack with the same parasitics.
set_joint_inputs 0
