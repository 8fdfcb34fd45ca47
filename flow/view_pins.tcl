read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set order {north 0 east 1 south 2 west 3}

set rows {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
      set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
      set distances [list south $y north [expr {[$die dy] - $y}] west $x east [expr {[$die dx] - $x}]]
      set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
      set position [expr {$side in {north south} ? $x : $y}]
      lappend rows [list [dict get $order $side] $position $name [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] $side [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]]]
      incr boxes
    }
  }
  if { $boxes == 0 } {
    error "view_pins: $name has no pin shape"
  }
}
if { $rows eq {} } {
  error "view_pins: the block has no signal pins"
}

# north and south from west to east, east and west from south to north
set table [open $::env(VIEW_PINS) w]
puts $table "pin,direction,layer,side,x_um,y_um"
foreach row [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $rows]]] {
  puts $table [join [lrange $row 2 end] ,]
}
close $table
utl::info FLW 922 "view_pins: [llength $rows] pins written to $::env(VIEW_PINS)"
