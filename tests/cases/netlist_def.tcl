# ----------------------------------------------------------------------------
# netlist_def.tcl : synthesized netlist as an unplaced DEF
# ----------------------------------------------------------------------------

# Gives the final-netlist view that the crossing and structure checks read,
# without a layout. Paths are relative to the project root.
source flow/settings/platform.tcl

read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}
foreach lib [concat $slow_cell_libs $macro_libs] {
  read_liberty $lib
}

read_verilog build/synth/karst_scr.v
link_design karst_scr

file mkdir build/metal
write_def build/metal/karst_scr.def
