# Router timing as sign-off reads it

# Time the inputs of a gate that carry one signal one at a time, as
# sign-off's timer does. laypnr takes them as switching together by default,
# which put up to 5.5 ps more delay on the tile's CORDIC paths through
# OA331x1 and AO32x1 than sign-off reads.
set_joint_inputs 0
