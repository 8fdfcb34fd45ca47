# macro columns against the west and east edges, mirrored
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_xl [ord::dbu_to_microns [$core xMin]]
set core_yl [ord::dbu_to_microns [$core yMin]]
set core_xh [ord::dbu_to_microns [$core xMax]]
set core_yh [ord::dbu_to_microns [$core yMax]]
set site [[lindex [$block getRows] 0] getSite]
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

# north to south, each wrapper with its macro inside
set column {
  {u_fetch_@/u_base_fifo_0 RM_IHPSG13_2P_512x32_c2_bm_bist down}
  {u_fetch_@/u_base_fifo_1 RM_IHPSG13_2P_512x32_c2_bm_bist down}
  {u_fetch_@/u_index_fifo RM_IHPSG13_2P_512x32_c2_bm_bist down}
  {u_lanes_@/u_palette_gfx_0 RM_IHPSG13_1P_256x32_c2_bm_bist down}
  {u_lanes_@/u_palette_gfx_1 RM_IHPSG13_1P_256x32_c2_bm_bist down}
  {u_lanes_@/u_palette_tt_0 RM_IHPSG13_1P_256x32_c2_bm_bist down}
  {u_lanes_@/u_palette_tt_1 RM_IHPSG13_1P_256x32_c2_bm_bist down}
  {u_signature_@/u_queue RM_IHPSG13_1P_256x64_c2_bm_bist up}
}

set south_band $::env(MACRO_SOUTH_BAND)
set shared_channel_weight $::env(MACRO_SHARED_CHANNEL_WEIGHT)
set min_channel $::env(MACRO_MIN_CHANNEL)

# Generate scopes between the unit and the wrapper are allowed, and reported. A palette that
# the RTL leaves out (graphics, with LAYERS = 2) drops out of the column.
proc find_macro { path master_name } {
  lassign [split $path /] unit wrapper
  set pattern "^$unit/(.+/)?$wrapper/u_macro\$"
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } {
      continue
    }
    set name [string map {. / \\ {}} [$inst getName]]
    if { [regexp $pattern $name -> scope] } {
      if { $scope ne "" } {
        utl::warn FLW 901 "$path/u_macro is at [$inst getName]"
      }
      return $inst
    }
  }
  utl::warn FLW 902 "no $master_name at $path/u_macro"
  return ""
}

proc place_at { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  set box [$inst getBBox]
  $inst setLocation \
    [expr {2 * [ord::microns_to_dbu $x] - [$box xMin]}] \
    [expr {2 * [ord::microns_to_dbu $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

set present {}
foreach entry $column {
  lassign $entry path master_name
  if { [find_macro [string map {@ a} $path] $master_name] ne "" } {
    lappend present $entry
  }
}
set column $present
set stack_height 0.0
foreach entry $column {
  set master [[ord::get_db] findMaster [lindex $entry 1]]
  set stack_height [expr {$stack_height + [ord::dbu_to_microns [$master getHeight]]}]
}
set free_height [expr {$core_yh - $core_yl - $south_band - $stack_height}]
set channel [expr {$free_height / ([llength $column] - 2 + $shared_channel_weight)}]
set channel [expr {floor($channel / $row_height) * $row_height}]
puts [format "macros: column %.1f um tall, channels %.1f um" $stack_height $channel]
if { $channel < $min_channel } {
  utl::error FLW 903 "macro channels of $channel um are below $min_channel um"
}

set mouths {}
set mouth_depth 30.0
foreach side {a b} {
  set top $core_yh
  set previous {}
  set index 0
  foreach entry $column {
    lassign $entry path master_name facing
    set path [string map [list @ $side] $path]
    set inst [find_macro $path $master_name]
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]

    if { $index == [llength $column] - 1 } {
      set y [expr {$core_yl + $south_band}]
      set y [expr {$core_yl + ceil(($y - $core_yl) / $row_height) * $row_height}]
    } else {
      set y [expr {$top - $height}]
      set y [expr {$core_yl + floor(($y - $core_yl) / $row_height) * $row_height}]
    }
    if { $side eq "a" } {
      set x $core_xl
      set orient [expr {$facing eq "down" ? "R0" : "MX"}]
    } else {
      set x [expr {$core_xh - $width}]
      set x [expr {$core_xl + floor(($x - $core_xl) / $site_width) * $site_width}]
      set orient [expr {$facing eq "down" ? "MY" : "R180"}]
    }
    place_at $inst $x $y $orient
    if { $side eq "b" && $index == [llength $column] - 1 } {
      set queue_b [list $x $y]
    }

    if { $previous ne "" } {
      lassign $previous upper_bottom upper_width
      set mouth [expr {max($upper_width, $width)}]
      if { $side eq "b" } {
        set mouth [expr {$core_xh - $core_xl - $mouth}]
      }
      set mouth [expr {$core_xl + $mouth}]
      lappend mouths [list [expr {$mouth - $mouth_depth}] [expr {$y + $height}] \
        [expr {$mouth + $mouth_depth}] $upper_bottom]
    }
    set previous [list $y $width]
    set top [expr {$y - $channel}]
    incr index
  }
}

# channel mouths
# Soft blockages keep the placer from filling a channel's opening with unrelated logic. The
# channel itself stays open for the macro's own capture registers, hold buffers and ties.
foreach box $mouths {
  create_blockage -region $box -soft
}

# band under path B's queue
# A cell in the band under a queue reaches the logic above it only around the macro, which
# the placer's wire estimates do not see: in r33 path B's telltale CRC loop spread into this
# band and missed setup by 2.9 ns after detailed routing. The east end stays open for the
# pixel output's registers beside their pins. Under path A's queue the register port and the
# clk_reg tree sit by their pins on purpose.
set pixel_reach 250.0
lassign $queue_b queue_x queue_y
create_blockage -region [list $queue_x $core_yl [expr {$core_xh - $pixel_reach}] $queue_y] -soft
