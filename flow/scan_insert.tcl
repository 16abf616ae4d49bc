# -----------------------------------------------------------------------------
# scan_insert.tcl : swap D flip-flops for muxed scan flip-flops
# -----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set library  [[[$block getChip] getDb] getLibs]
set db       [ord::get_db]
set scan_en  [[$block findBTerm scan_en] getNet]

# =============================================================================
# Swap
# =============================================================================

# The scan twin has the same D, CLK and QN pins and adds SE and SI, so each flop
# is rebuilt under its own name with its nets. Flops with an asynchronous clear
# (the reset synchronizers) have no twin and stay as they are. Spare cells,
# which come in after global placement, are never swapped: their flops are
# scan flops already, tied off and kept out of the chains.
set swapped   0
set unswapped {}
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} continue
  set master [$inst getMaster]
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> base flavour]} continue
  if {![dict exists $scan_swap $base]} {
    if {[string match DFF* $base]} {
      lappend unswapped "[$inst getName] ($base)"
    }
    continue
  }
  set scan_master [$db findMaster [dict get $scan_swap $base]_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan twin [dict get $scan_swap $base]_$flavour for [$inst getName]"
  }

  set name  [$inst getName]
  set nets  {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}
global_connect

# =============================================================================
# Results
# =============================================================================

set report [open $stage_out/scan_insert.rpt w]
puts $report [format "%-28s %8d" "flops swapped" $swapped]
puts $report [format "%-28s %8d" "flops left out" [llength $unswapped]]
foreach item $unswapped {
  puts $report "  $item"
}
close $report
puts "scan: $swapped flops swapped, [llength $unswapped] left out"

write_db  $stage_out/karst_scr.odb
write_def $stage_out/karst_scr.def
