# Timing settings of the hand-off view sessions

# Time the inputs of a gate that carry one signal one by one, as the sign-off timer does. By
# default the layout tool times them as switching together, which made one AO32 arc with A2 and
# A3 on one net 16 ps faster at SS and the models' input hold arcs up to 16 ps pessimistic.
set_joint_inputs 0
