read_lef $::env(TOP_GRID_TECH_LEF)
read_lef $::env(TOP_GRID_CELL_LEF)
read_lef $::env(TOP_GRID_LEF)
read_verilog $::env(TOP_GRID_VERILOG)
link_design top_grid

set block [ord::get_db_block]
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
set strap_layer [[ord::get_db_tech] findLayer TopMetal2]
set instance [$block findInst block]
set master [$instance getMaster]

# supply pins of the abstract
set pin_shapes {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq [$top_layer getName] } {
        dict lappend pin_shapes [$mterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach net {VDD VSS} {
  if { ![dict exists $pin_shapes $net] } {
    utl::error FLW 926 "top_grid: $::env(TOP_GRID_LEF) has no [$top_layer getName] pin shape for $net"
  }
  utl::info FLW 927 "top_grid: $net has [llength [dict get $pin_shapes $net]] [$top_layer getName] pin shapes in the abstract"
}

# die and block
set margin 40
set block_width [ord::dbu_to_microns [$master getWidth]]
set block_height [ord::dbu_to_microns [$master getHeight]]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site CoreSite
place_inst -name block -origin "$margin $margin" -orientation R0 -status FIRM

# chip grid
add_global_connection -net VDD -inst_pattern {^block$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^block$} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set strap_width 10.0
set strap_pitch 150.0
set strap_offsets {VDD 75.0 VSS 150.0}
define_pdn_grid -name chip -voltage_domains CORE
foreach {net offset} $strap_offsets {
  add_pdn_stripe -grid chip -layer TopMetal2 -nets $net -width $strap_width -pitch $strap_pitch \
    -offset [expr {$margin + $offset}]
}
define_pdn_grid -name block -macro -instances block -voltage_domains CORE
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen

# connections on the block's pins
# A via counts only when it lies on a pin shape of its own net and keeps the layer's
# minimum spacing from the block's TopMetal1 obstructions. pdngen drops its vias onto
# the instance's pins whatever the instance's obstructions, but the chip's router and
# DRC take those obstructions as metal.
set spacing [$top_layer getSpacing]
set origin_x [lindex [$instance getOrigin] 0]
set origin_y [lindex [$instance getOrigin] 1]
set obstructions {}
foreach box [$master getObstructions] {
  if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq [$top_layer getName] } {
    lappend obstructions [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
      [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
  }
}
utl::info FLW 928 "top_grid: the abstract has [llength $obstructions] [$top_layer getName] obstructions"

set stripe_pitch 75.6
set stripe_offsets {VDD 61.48 VSS 23.68}
set failed 0
foreach net {VDD VSS} {
  set pins {}
  foreach rect [dict get $pin_shapes $net] {
    lassign $rect x0 y0 x1 y1
    lappend pins [list [expr {$x0 + $origin_x}] [expr {$y0 + $origin_y}] [expr {$x1 + $origin_x}] [expr {$y1 + $origin_y}]]
  }
  set made 0
  set on_pins 0
  set clear {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] || [set via [$sbox getBlockVia]] eq "NULL" } {
        continue
      }
      if { [[$via getBottomLayer] getName] ne [$top_layer getName] || [[$via getTopLayer] getName] ne [$strap_layer getName] } {
        continue
      }
      incr made
      set via_x [lindex [$sbox getViaXY] 0]
      set via_y [lindex [$sbox getViaXY] 1]
      set pad {}
      foreach box [$via getBoxes] {
        if { [[$box getTechLayer] getName] eq [$top_layer getName] } {
          set pad [list [expr {[$box xMin] + $via_x}] [expr {[$box yMin] + $via_y}] \
            [expr {[$box xMax] + $via_x}] [expr {[$box yMax] + $via_y}]]
        }
      }
      if { $pad eq {} } {
        continue
      }
      lassign $pad px0 py0 px1 py1
      set landed 0
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if { $px0 >= $x0 && $py0 >= $y0 && $px1 <= $x1 && $py1 <= $y1 } {
          set landed 1
          break
        }
      }
      if { !$landed } {
        continue
      }
      incr on_pins
      set distance [expr {2 * $spacing}]
      foreach obstruction $obstructions {
        lassign $obstruction x0 y0 x1 y1
        set dx [expr {max(0, $x0 - $px1, $px0 - $x1)}]
        set dy [expr {max(0, $y0 - $py1, $py0 - $y1)}]
        set distance [expr {min($distance, hypot($dx, $dy))}]
      }
      if { $distance >= $spacing } {
        dict set clear "$via_x $via_y" 1
      }
    }
  }

  # crossings that the pitches predict
  set stripes [expr {int(floor(($block_width - [dict get $stripe_offsets $net]) / $stripe_pitch)) + 1}]
  set straps [expr {int(floor(($block_height - [dict get $strap_offsets $net]) / $strap_pitch)) + 1}]
  set expected [expr {$stripes * $straps}]
  set connected [dict size $clear]
  utl::info FLW 929 "top_grid: $net $made vias from TopMetal2 to TopMetal1, $on_pins on the block's pins,\
 $connected clear of its obstructions, $expected crossings expected ($stripes stripes, $straps straps)"
  if { $connected < $expected } {
    set failed 1
  }
}
if { $failed } {
  utl::error FLW 934 "top_grid: fewer connections than crossings on $::env(TOP_GRID_LEF)"
}
utl::info FLW 935 "top_grid: every crossing connected on $::env(TOP_GRID_LEF)"
