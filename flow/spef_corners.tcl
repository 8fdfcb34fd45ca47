# Extraction rewrites every wire and drops the router's patches, so the database is extracted
# in a child session that reads nothing else, and only the SPEF comes back. The caller's own
# session can have a design and libraries loaded.
proc extract_spef { odb nominal threads } {
  file delete $nominal
  set script $nominal.tcl
  set out [open $script w]
  puts $out [list read_db $odb]
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $out [list write_spef $nominal]
  close $out
  exec openroad -no_init -no_splash -exit -threads $threads $script >@ stdout 2>@ stderr
  file delete $script
  if { ![file exists $nominal] } {
    error "extract_spef: no SPEF was written for $odb"
  }
}

# The slow and fast corners take the nominal capacitance scaled through the SPEF's unit line,
# as sign-off's corners do. The scale is a list of corner and factor pairs.
proc spef_corners { odb nominal prefix scale threads } {
  extract_spef $odb $nominal $threads
  set files {}
  foreach { corner factor } $scale {
    if { ![string is double -strict $factor] || $factor <= 0 } {
      error "spef_corners: the $corner corner has no usable scale ($factor)"
    }
    set file ${prefix}_$corner.spef
    set in [open $nominal]
    set out [open $file w]
    while { [gets $in line] >= 0 && ![regexp {^\*C_UNIT 1 PF$} $line] } {
      puts $out $line
    }
    if { [eof $in] } {
      close $in
      close $out
      file delete $file
      error "spef_corners: $nominal has no *C_UNIT 1 PF line"
    }
    puts $out "*C_UNIT $factor PF"
    fcopy $in $out
    close $in
    close $out
    utl::info FLW 920 "spef_corners: $file with the capacitance unit at $factor pF"
    dict set files $corner $file
  }
  return $files
}

# the repair and the ECOs read their own extraction at every corner of REPAIR_CORNERS
proc read_corner_spefs { odb stem } {
  set scale [concat {*}[lmap corner $::env(REPAIR_CORNERS) {
    list $corner [dict get $::env(REPAIR_CAP_SCALE) $corner]
  }]]
  set files [spef_corners $odb $::env(RESULTS_DIR)/$stem.spef $::env(RESULTS_DIR)/$stem $scale $::env(NUM_CORES)]
  dict for {corner file} $files {
    read_spef -corner $corner $file
  }
}
