# -----------------------------------------------------------------------------
# settings.tcl : flow settings, one file per stage
# -----------------------------------------------------------------------------

set settings_dir [file join [file dirname [info script]] settings]
foreach stage {platform synthesis floorplan pdn place scan spare cts route eco} {
  source [file join $settings_dir $stage.tcl]
}
