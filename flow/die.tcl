# core from the synthesised area at the target utilisation, macros included
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set stack_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    set stack_height [expr {$stack_height + [$master getHeight] / 1000.0}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if { $found != "NULL" } {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / 1000.0}]
set row_height [expr {[$site getHeight] / 1000.0}]

set utilisation [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set aspect $::env(CORE_ASPECT_TARGET)
set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set core_width [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_width / $aspect}]

# never lower than the macro column with its channels and the south band, plus a row a
# channel for snapping
set column_count [expr {$macro_count / 2}]
set column_height [expr {$stack_height / 2 + $::env(MACRO_SOUTH_BAND) \
  + ($column_count - 2 + $::env(MACRO_SHARED_CHANNEL_WEIGHT)) * $::env(MACRO_MIN_CHANNEL)
  + $column_count * $row_height}]
if { $core_height < $column_height } {
  puts [format "die: the macro column needs %.1f um, so the core grows from %.1f um" \
    $column_height $core_height]
  set core_height $column_height
  set core_width [expr {$core_height * $aspect}]
}

set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# The outline is fixed from the freeze on. The derivation above stays as a check.
if { [info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne "" } {
  lassign $::env(CORE_SIZE) fixed_width fixed_height
  puts [format "die: derived core %.1f x %.1f um, fixed core %.1f x %.1f um" \
    $core_width $core_height $fixed_width $fixed_height]
  set core_width $fixed_width
  set core_height $fixed_height
}

set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "die: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um, utilisation %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
