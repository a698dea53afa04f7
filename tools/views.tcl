# Inputs of one gate that carry the same signal are timed one at a time, as
# sign-off's timer times them. By default laypnr times them as switching
# together, which added 26 ps at ss to an a21oi on the late rise of
# ahb_hrdata[8] in the 90 MHz ECO 1 layout.
set_joint_inputs 0
