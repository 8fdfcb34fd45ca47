# instance boxes by unit, for picture.py
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set group macro
  } elseif { [string match "*fill*" [$master getName]] } {
    continue
  } else {
    set group [lindex [split [string map {\\ {}} [$inst getName]] /] 0]
    if { ![string match u_* $group] } {
      set group top
    }
  }
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# clock tree over the floorplan
# Each net between clock cells is drawn from its driver to every load that is a buffer, a gate
# or a macro, by its depth below the port. Register loads are left out.
if { [info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK) } {
  set pending {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getName] eq "clk_core" } {
      lappend pending [list [$bterm getNet] 0]
    }
  }
  while { $pending ne {} } {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    set group [expr {$level < 4 ? "line_upper" : ($level < 8 ? "line_middle" : "line_lower")}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        continue
      }
      set master [$inst getMaster]
      set output ""
      foreach candidate [$inst getITerms] {
        if { [$candidate isOutputSignal] && [$candidate getNet] ne "NULL" } {
          set output [$candidate getNet]
        }
      }
      if { ![$master isBlock] && ![regexp {^sg13g2_(buf|inv|slgcp)_} [$master getName]] } {
        continue
      }
      set box [$inst getBBox]
      puts $out "clock [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      if { $driver ne "" } {
        lassign [$driver getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        puts $out "$group $x0 $y0 $x1 $y1"
      }
      if { $output ne "" && [$output getSigType] eq "CLOCK" } {
        lappend pending [list $output [expr {$level + 1}]]
      }
    }
  }
}
close $out
