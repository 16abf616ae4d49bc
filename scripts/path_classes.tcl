# -----------------------------------------------------------------------------
# path_classes.tcl : worst paths by mode, corner and class
# -----------------------------------------------------------------------------

package require json

source $::env(FLOW_SETTINGS)
set_thread_count $threads
suppress_message STA 1212
suppress_message STA 1010

set mode       $::env(PATHS_MODE)
set corner     $::env(PATHS_CORNER)
set def        $::env(PATHS_DEF)
set spef       $::env(PATHS_SPEF)
set sdc        $::env(PATHS_SDC)
set table      $::env(PATHS_TABLE)
set record     $::env(PATHS_RECORD)
set class_list ""
if {[info exists ::env(PATHS_CLASSES)]} {
  set class_list $::env(PATHS_CLASSES)
}
set started [clock seconds]

proc fail {messages} {
  foreach message $messages {
    puts "FAIL $message"
  }
  exit 1
}

# A run that stops leaves no table behind.
file delete -force $table $record

# =============================================================================
# Inputs
# =============================================================================

# Setup is timed at SS and hold at FF, each with its own libraries alone.
switch -- $corner {
  SS      { set corner_libs $slow_cell_libs; set delay max; set check setup }
  FF      { set corner_libs $fast_cell_libs; set delay min; set check hold }
  default { fail [list "corner $corner is neither SS nor FF"] }
}

set inputs [list $def $spef $sdc]
if {$class_list ne ""} {
  lappend inputs $class_list
}
foreach input $inputs {
  if {![file isfile $input] || ![file readable $input]} {
    fail [list "input missing $input"]
  }
}

set classes {}
proc path_class {name title parts {hold_removed ""}} {
  if {[dict exists $::classes $name]} {
    error "path class $name is defined twice"
  }
  dict set ::classes $name [dict create title $title parts $parts hold_removed $hold_removed]
}
if {$class_list ne ""} {
  source $class_list
  if {![dict size $classes]} {
    fail [list "$class_list defines no path class"]
  }
}

# =============================================================================
# Design
# =============================================================================

# The arrival measures in the constraints and the checks below time the whole
# design, so the optional checks are set before anything is timed.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}
read_def $def

# =============================================================================
# Class patterns
# =============================================================================

set registers      [all_registers -cells]
set register_names [lmap cell $registers { get_full_name $cell }]

proc resolve {kind patterns} {
  set found {}
  foreach pattern $patterns {
    switch -- $kind {
      cells {
        set matched [lmap index [lsearch -all -glob $::register_names $pattern] { lindex $::registers $index }]
      }
      inputs  { set matched [get_ports -quiet -filter "direction == input" $pattern] }
      outputs { set matched [get_ports -quiet -filter "direction == output" $pattern] }
      pins    { set matched [get_pins -quiet $pattern] }
      clocks  { set matched [get_clocks -quiet $pattern] }
    }
    if {![llength $matched]} {
      return -code error "$kind $pattern matches nothing"
    }
    lappend found {*}$matched
  }
  return $found
}

# The search options of one part. Clocks exist only once the constraints are
# read, so the netlist patterns are checked on their own first.
proc part_arguments {spec {kinds {cells inputs outputs pins clocks}}} {
  set arguments {}
  dict for {option items} $spec {
    if {$option ni {-from -through -to}} {
      return -code error "unknown option $option"
    }
    set kind [lindex $items 0]
    if {$kind ni {cells inputs outputs pins clocks}} {
      return -code error "unknown kind $kind"
    }
    if {[llength $items] < 2} {
      return -code error "$option $kind names no pattern"
    }
    if {$kind ni $kinds} continue
    lappend arguments $option [resolve $kind [lrange $items 1 end]]
  }
  return $arguments
}

set failures {}
dict for {name class} $classes {
  dict for {part spec} [dict get $class parts] {
    if {[catch { part_arguments $spec {cells inputs outputs pins} } message]} {
      lappend failures "class $name, part $part: $message"
    }
  }
}
if {[llength $failures]} {
  fail $failures
}

# =============================================================================
# Parasitics and constraints
# =============================================================================

# The constraints measure the mean clock arrival with the parasitics read.
# The timer then keeps each net's reduced model, which the port loads set in
# the constraints do not reach, so the parasitics are read once more.
read_spef $spef
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

# Every driver with a load must be annotated, or the parasitics are not
# those of this layout. Drivers that reach no other pin or port are left out.
# The timer prints names as the database holds them, escapes included.
proc net_terminals {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    if {![regexp {^(.*)/([^/]+)$} $name -> instance terminal]} {
      return -1
    }
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} {
      return -1
    }
    set iterm [$inst findITerm $terminal]
    if {$iterm eq "NULL"} {
      return -1
    }
    set net [$iterm getNet]
  }
  if {$net eq "NULL"} {
    return 0
  }
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}
}

set block [ord::get_db_block]
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    if {$count > 0} {
      lappend failures "$spef leaves $count drivers of $def partly unannotated"
    }
    continue
  }
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section whole
    continue
  }
  if {$section ne "whole" || ![regexp {^ (\S+)$} $line -> name]} continue
  set terminals [net_terminals $name]
  if {$terminals >= 0 && $terminals < 2} continue
  lappend missing $name
}
if {[llength $missing]} {
  lappend failures "$spef leaves [llength $missing] loaded drivers of $def unannotated, such as [lindex $missing 0]"
}
if {[llength $failures]} {
  fail $failures
}

# =============================================================================
# Path search
# =============================================================================

proc picoseconds {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# The timer's own search gives each path's check and slack, and its JSON
# report of the same search gives the clock arrivals along the path. The
# report keeps its own order and four digits, so each path is found there by
# its endpoint and slack.
proc worst_paths {count arguments {path_delay ""}} {
  if {$path_delay eq ""} {
    set path_delay $::delay
  }
  set search [list -path_delay $path_delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$arguments]
  # The path ends are freed by the next search, so they are read at once.
  set ends {}
  foreach end [lrange [find_timing_paths {*}$search] 0 [expr {$count - 1}]] {
    lappend ends [list [get_full_name [$end pin]] [$end slack] [$end check_role]]
  }
  if {![llength $ends]} {
    return {}
  }

  # The report runs inside a catch of its own, so it is given as a list.
  set message [with_output_to_variable text [list report_checks {*}$search -format json]]
  set at [string first "\{\"checks\"" $text]
  if {$at < 0} {
    return -code error "no path report from the timer: $message"
  }
  set reported {}
  foreach path [dict get [json::json2dict [string range $text $at end]] checks] {
    dict lappend reported [dict get $path endpoint] $path
  }

  set rows {}
  foreach end $ends {
    lassign $end endpoint slack role
    set match ""
    if {[dict exists $reported $endpoint]} {
      foreach path [dict get $reported $endpoint] {
        if {abs([dict get $path slack] - $slack) <= max(0.5e-12, 1e-3 * abs($slack))} {
          set match $path
          break
        }
      }
    }
    if {$match eq ""} {
      return -code error "the path report has no path to $endpoint with [picoseconds $slack] ps of slack"
    }
    lappend rows [path_row $slack $role $match]
  }
  return $rows
}

# A register or macro start is named by its instance. Clock arrivals are
# taken at the last pin of each clock path, the register or macro clock pin.
proc path_row {slack role path} {
  set start [dict get $path startpoint]
  regexp {^(.*)/[^/]+$} $start -> start
  set type [dict get $path type]
  set kind [dict get $path path_type]
  set check $role
  if {$type eq "path_delay"} {
    set check "$kind delay"
  }

  set row [dict create start $start end [dict get $path endpoint] check $check slack [picoseconds $slack] \
    launch_clock "" launch "" capture_clock "" capture ""]
  foreach {side clock_key path_key} {launch source_clock source_clock_path capture target_clock target_clock_path} {
    if {[dict exists $path $clock_key]} {
      dict set row ${side}_clock [dict get $path $clock_key]
    }
    if {[dict exists $path $path_key] && [llength [dict get $path $path_key]]} {
      dict set row $side [picoseconds [dict get [lindex [dict get $path $path_key] end] arrival]]
    }
  }
  return $row
}

# =============================================================================
# Worst paths of the mode
# =============================================================================

if {[catch { worst_paths 5 {} } worst]} {
  fail [list "worst paths: $worst"]
}
if {![llength $worst]} {
  fail [list "no $check path in mode $mode at $corner"]
}

# =============================================================================
# Path classes
# =============================================================================

# A part whose hold check the constraints remove is shown so, once the same
# search has found a setup path at this corner.
set class_rows {}
dict for {name class} $classes {
  dict for {part spec} [dict get $class parts] {
    if {[catch { part_arguments $spec } arguments]} {
      lappend failures "class $name, part $part: $arguments"
      continue
    }
    if {[catch { worst_paths 1 $arguments } rows]} {
      lappend failures "class $name, part $part: $rows"
      continue
    }
    if {[llength $rows]} {
      lappend class_rows [dict merge [lindex $rows 0] [dict create class $name part $part]]
      continue
    }

    set reason [dict get $class hold_removed]
    if {$delay eq "min" && $reason ne "" && ![catch { worst_paths 1 $arguments max } rows] && [llength $rows]} {
      lappend class_rows [dict create class $name part $part start "" end "" check "none" slack "" \
        launch_clock "" launch "" capture_clock "" capture "" reason $reason]
      continue
    }
    lappend failures "class $name, part $part matches no $check path"
  }
}
if {[llength $failures]} {
  fail $failures
}

# =============================================================================
# Table
# =============================================================================

# A simple reStructuredText table. Names go in literals, since many register
# names end with an underscore, which would read as a link.
proc literal {text} {
  expr {$text eq "" ? "--" : "``$text``"}
}

proc rst_table {headers aligns rows} {
  set widths [lmap header $headers { string length $header }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach row [concat [list $headers] $rows] {
    set cells [lmap width $widths align $aligns cell $row {
      format [expr {$align eq "r" ? "%${width}s" : "%-${width}s"}] $cell
    }]
    lappend lines [string trimright [join $cells "  "]]
    if {[llength $lines] == 2} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  join $lines "\n"
}

proc arrival {row side} {
  if {[dict get $row $side] eq ""} {
    return "--"
  }
  return "[dict get $row $side] [dict get $row ${side}_clock]"
}

set title "[string totitle $check] paths, $mode mode, $corner"
set out [open $table.new w]
puts $out ".. Generated by scripts/path_classes.tcl from the layout and constraints named below.\n"
puts $out $title
puts $out [string repeat = [string length $title]]
puts $out ""
puts $out "Layout ``$def``, parasitics ``$spef``, constraints ``$sdc``, [string tolower $check] at $corner."
puts $out "Slacks are in ps. Launch and capture give the clock arrival at the start and end clock pins, in ps"
puts $out "from the clock edge at its port, as the check takes them: derated, late at launch and early at capture"
puts $out "for setup and the reverse for hold, before the credit for the common clock path. A max delay that"
puts $out "ignores clock latency does not count them."
puts $out ""

set heading "Worst endpoints"
puts $out "$heading\n[string repeat - [string length $heading]]\n"
puts $out "The five endpoints with the least $check slack in the mode are listed below.\n"
set rows {}
set rank 0
foreach row $worst {
  lappend rows [list [incr rank] [literal [dict get $row start]] [literal [dict get $row end]] [dict get $row check] \
    [dict get $row slack] [arrival $row launch] [arrival $row capture]]
}
puts $out [rst_table {"#" Start End Check Slack Launch Capture} {r l l l r r r} $rows]

if {[llength $class_rows]} {
  set heading "Path classes"
  puts $out "\n$heading\n[string repeat - [string length $heading]]\n"
  puts $out "The worst path of each part of each class is listed below.\n"
  set rows {}
  foreach row $class_rows {
    set shown_check [dict get $row check]
    set slack [dict get $row slack]
    if {$shown_check eq "none"} {
      set shown_check --
      set slack "no check"
    }
    lappend rows [list [dict get $row class] [dict get $row part] [literal [dict get $row start]] [literal [dict get $row end]] \
      $shown_check $slack [arrival $row launch] [arrival $row capture]]
  }
  puts $out [rst_table {Class Part Start End Check Slack Launch Capture} {l l l l l r r r} $rows]
  foreach row $class_rows {
    if {[dict exists $row reason]} {
      puts $out "\nClass [dict get $row class], [dict get $row part], has no hold check: [dict get $row reason]."
    }
  }
}
close $out

# =============================================================================
# Record for the summary
# =============================================================================

set fields {start end check slack launch_clock launch capture_clock capture}
set out [open $record.new w]
puts $out [join [list session $mode $corner $check $def $spef $sdc] "\t"]
foreach row $worst {
  puts $out [join [list worst "" "" {*}[lmap field $fields { dict get $row $field }]] "\t"]
}
dict for {name class} $classes {
  puts $out [join [list title $name [dict get $class title]] "\t"]
}
foreach row $class_rows {
  puts $out [join [list class [dict get $row class] [dict get $row part] {*}[lmap field $fields { dict get $row $field }]] "\t"]
}
close $out

file rename -force $table.new $table
file rename -force $record.new $record
puts "paths: $mode $corner in [expr {[clock seconds] - $started}] s, worst $check slack [dict get [lindex $worst 0] slack] ps"
