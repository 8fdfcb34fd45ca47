# legal places for the new cells alone
set new_names {}
foreach inst $added {
  dict set new_names [plain_name $inst] 1
}
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [plain_name $inst]] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
set changed_cells $added
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if { [dict exists $before_places $name] && [dict get $before_places $name] ne [$inst getLocation] } {
    lappend moved $name
    lappend changed_cells $inst
  }
}

set rerouted_nets [take_out_changed_wires $block $before]
set rerouted [llength $rerouted_nets]
set released [release_held_wires $block $changed_cells $rerouted_nets $::env(REPAIR_HELD_HALO)]
utl::info FLW 976 "eco: $released held clock nets lie over a changed cell or pin and are routed again"
global_route -end_incremental

route_around_trunk $block $::env(REPORTS_DIR)/${revision}_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc

# chain listing
# The base's listing gets each new flop ahead of the flop it was stitched before.
if { [file exists $results/eco_base_chains.txt] } {
  set ahead {}
  foreach pair $stitched {
    dict lappend ahead [lindex $pair 1] [lindex $pair 0]
  }
  set in [open $results/eco_base_chains.txt]
  set rows {}
  while { [gets $in line] >= 0 } {
    if { [string match #* $line] } {
      continue
    }
    lassign $line chain position name clock
    if { [dict exists $ahead $name] } {
      foreach flop [dict get $ahead $name] {
        lappend rows [list $chain $flop $clock]
      }
    }
    if { [dict exists $renamed $name] } {
      set name [dict get $renamed $name]
    }
    lappend rows [list $chain $name $clock]
  }
  close $in
  set out [open $results/scan_chains.txt w]
  puts $out "# chain position instance clock"
  set positions {}
  foreach row $rows {
    lassign $row chain name clock
    dict incr positions $chain
    puts $out "$chain [expr {[dict get $positions $chain] - 1}] $name $clock"
  }
  close $out
} else {
  utl::warn FLW 993 "eco: no chain listing of the base, so none is written"
}

utl::info FLW 994 "eco: [llength $added] cells added, [llength $removed] removed, [llength $moved] moved, $rerouted nets routed again"
utl::info FLW 995 "eco: added [lsort [dict keys $new_names]]"
utl::info FLW 996 "eco: removed [lsort $removed]"
utl::info FLW 997 "eco: moved [lsort $moved]"
dict for {old new} $renamed {
  utl::info FLW 999 "eco: $old renamed $new"
}
foreach pair $stitched {
  utl::info FLW 998 "eco: [lindex $pair 0] stitched ahead of [lindex $pair 1]"
}

read_corner_spefs $results/6_1_fill.odb ${revision}_after
report_state after
