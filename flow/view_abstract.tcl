read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set lef_file $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
set tool_lef_file $::env(VIEW_DIR)/$::env(DESIGN_NAME)_tool.lef
write_abstract_lef -bloat_occupied_layers $tool_lef_file

# supply stripes on TopMetal1
# The tool's obstruction covers all of TopMetal1, stripes included, and without
# -bloat_occupied_layers it still covers them. The supply pins and the TopMetal1
# obstruction are therefore written here from the special wiring.
set top_layer TopMetal1
set spacing [[[ord::get_db_tech] findLayer $top_layer] getSpacing]
set die [$block getDieArea]
set supply_nets {}
set keepouts {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  set stripes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne $top_layer } {
        continue
      }
      lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend keepouts [list \
        [expr {max([$box xMin] - $spacing, [$die xMin])}] [expr {max([$box yMin] - $spacing, [$die yMin])}] \
        [expr {min([$box xMax] + $spacing, [$die xMax])}] [expr {min([$box yMax] + $spacing, [$die yMax])}]]
    }
  }
  if { $stripes eq {} } {
    error "view_abstract: [$net getName] has no $top_layer special wiring"
  }
  dict set supply_nets [$net getName] [list [$net getSigType] [lsort -integer -index 0 [lsort -unique $stripes]]]
}
if { $supply_nets eq {} } {
  error "view_abstract: the block has no supply nets"
}

# obstruction between the stripes
# The obstruction keeps the layer's minimum spacing from every stripe, because a
# chip via landing on a stripe would otherwise sit closer than that to the obstruction.
set edges [list [$die xMin] [$die xMax]]
foreach keepout $keepouts {
  lappend edges [lindex $keepout 0] [lindex $keepout 2]
}
set edges [lsort -integer -unique $edges]
set slabs {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set covered {}
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if { $x0 <= $left && $x1 >= $right } {
      lappend covered [list $y0 $y1]
    }
  }
  set free {}
  set bottom [$die yMin]
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span y0 y1
    if { $y0 > $bottom } {
      lappend free [list $bottom $y0]
    }
    set bottom [expr {max($bottom, $y1)}]
  }
  if { $bottom < [$die yMax] } {
    lappend free [list $bottom [$die yMax]]
  }
  if { $slabs ne {} && [lindex $slabs end 2] eq $free } {
    lset slabs end 1 $right
  } else {
    lappend slabs [list $left $right $free]
  }
}
set obstructions {}
foreach slab $slabs {
  lassign $slab left right free
  foreach span $free {
    lappend obstructions [list $left [lindex $span 0] $right [lindex $span 1]]
  }
}

proc lef_rect {indent rect} {
  set microns {}
  foreach value $rect {
    lappend microns [format %.10g [ord::dbu_to_microns $value]]
  }
  return "$indent RECT  [join $microns] ;"
}

# abstract with the supply pins and the TopMetal1 obstruction replaced
set tool_lef [open $tool_lef_file r]
set lef [open $lef_file w]
set pins_written {}
set obstruction_written 0
set in_obstruction 0
set dropping 0
while { [gets $tool_lef line] >= 0 } {
  if { [regexp {^  PIN (\S+)$} $line -> pin] && [dict exists $supply_nets $pin] } {
    while { [gets $tool_lef line] >= 0 && $line ne "  END $pin" } {}
    lassign [dict get $supply_nets $pin] sig_type stripes
    puts $lef "  PIN $pin"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $sig_type ;"
    puts $lef "    PORT"
    puts $lef "      LAYER $top_layer ;"
    foreach stripe $stripes {
      puts $lef [lef_rect "       " $stripe]
    }
    puts $lef "    END"
    puts $lef "  END $pin"
    lappend pins_written $pin
    continue
  }
  if { $line eq "  OBS" } {
    puts $lef $line
    puts $lef "    LAYER $top_layer ;"
    foreach rect $obstructions {
      puts $lef [lef_rect "    " $rect]
    }
    set obstruction_written 1
    set in_obstruction 1
    continue
  }
  if { $in_obstruction && [regexp {^    LAYER (\S+) ;$} $line -> layer] } {
    set dropping [expr {$layer eq $top_layer}]
  } elseif { $line eq "  END" } {
    set in_obstruction 0
    set dropping 0
  }
  if { !$dropping } {
    puts $lef $line
  }
}
close $tool_lef
close $lef
file delete $tool_lef_file
if { [lsort $pins_written] ne [lsort [dict keys $supply_nets]] } {
  file delete $lef_file
  error "view_abstract: supply pins written for {$pins_written} of {[dict keys $supply_nets]}"
}
if { !$obstruction_written } {
  file delete $lef_file
  error "view_abstract: the abstract has no obstruction section"
}

foreach pin [dict keys $supply_nets] {
  utl::info FLW 924 "view_abstract: $pin has [llength [lindex [dict get $supply_nets $pin] 1]] $top_layer pin shapes"
}
utl::info FLW 925 "view_abstract: [llength $obstructions] $top_layer obstructions between the stripes"
