# Slow and fast corners for the stages from the clock tree on
define_corners slow fast

# load.tcl reads each library once, without a corner. While it runs, a kit file at SS is read for the
# slow corner and its FF twin of the same release for the fast one. The macros have a typical view only, which
# serves both corners, and the constraints derate it.
rename read_liberty read_liberty_for_corner
proc read_liberty {file} {
  if {[string match *_SS_nldm_* [file tail $file]]} {
    set fast [file join [file dirname $file] [string map {_SS_ _FF_} [file tail $file]]]
    if {![file exists $fast]} {
      error "no fast-corner twin $fast of $file"
    }
    read_liberty_for_corner -corner slow $file
    read_liberty_for_corner -corner fast $fast
  } elseif {[regexp {_(TT|FF)_nldm_} [file tail $file]]} {
    error "$file is not a slow-corner library"
  } else {
    read_liberty_for_corner -corner slow $file
    read_liberty_for_corner -corner fast $file
  }
}

source [file dirname [file normalize [info script]]]/load.tcl

rename read_liberty {}
rename read_liberty_for_corner read_liberty
