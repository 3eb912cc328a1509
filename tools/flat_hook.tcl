# Timer settings of the flat timing session, sourced after the design is linked
#
# The sign-off's timer takes the inputs of a gate one by one. The router's
# timer by default counts inputs that switch together as slowing the gate,
# which it applies in the flat netlist, where the arrival windows are wide,
# but hardly in a tile alone. The flat session is to compare with the
# levels' own sign-off, so it times inputs one by one as well.
set_joint_inputs 0
