# -----------------------------------------------------------------------------
# place.tcl : first global placement
# -----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set_dont_use $dont_use

# Synthesis leaves buffer trees for placement to build anew by location.
remove_buffers

global_placement \
  -timing_driven \
  -routability_driven \
  -density  $place_density \
  -pad_left $place_pad -pad_right $place_pad

estimate_parasitics -placement
report_worst_slack -max > $stage_out/slack.rpt
report_tns              >> $stage_out/slack.rpt

write_db  $stage_out/karst_scr.odb
write_def $stage_out/karst_scr.def
