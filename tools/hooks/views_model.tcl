# -----------------------------------------------------------------------------
# views_model.tcl : laypnr timing of the views as sign-off times
# -----------------------------------------------------------------------------

# laypnr times the inputs of a gate that carry one signal as switching
# together, which put the early data of some AXI4 inputs up to 19 ps under
# the sign-off timer. The model is written with each input timed on its own.
set_joint_inputs 0
