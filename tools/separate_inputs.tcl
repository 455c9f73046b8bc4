# Hook of the hand-off's model step (flow/handoff.tcl)

# laypnr times the inputs of a gate that carry one net as switching together, which
# OpenSTA and sign-off do not. Timed one by one, the model agrees with them.
set_joint_inputs 0
