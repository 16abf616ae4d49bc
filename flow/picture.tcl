# -----------------------------------------------------------------------------
# picture.tcl : small PNG of a layout from its DEF
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)

read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and the upper grid, without the rails and vias that hide them
set hidden {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Instances/Physical/* false}

save_image -width 1000 {*}$options $::env(PICTURE_PNG)
