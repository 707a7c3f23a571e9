# Extraction for the slow and fast corners

# Extract with the kit's nominal rules, then scale the capacitance for each corner
# The kit's rules are nominal only, so each corner's SPEF is the nominal one with its capacitance unit scaled.
proc extract_corners {prefix} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(BUILD_DIR)/${prefix}_nominal.spef
  write_spef $nominal
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  set paths [dict create]
  foreach {corner scale} $::env(RCX_SCALES) {
    set path $::env(BUILD_DIR)/${prefix}_$corner.spef
    set handle [open $path w]
    puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $handle
    dict set paths $corner $path
  }
  file delete $nominal
  return $paths
}
