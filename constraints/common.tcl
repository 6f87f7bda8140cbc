# ==============================================================================
# common.tcl  Mode, port lookup and derates of every level
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Sign-off names the mode. The flow leaves scan_en free in the functional
# clocks, so that placement and repair see the shift paths as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "constraints: unknown mode $mode"
}

# ------------------------------------------------------------------------------
# Port lookup
# ------------------------------------------------------------------------------

# Every pattern must match a port, so that a renamed port stops the flow
proc ports {args} {
  set found {}
  foreach pattern $args {
    set matched [get_ports -quiet $pattern]
    if {![llength $matched]} {
      error "constraints: no port matches $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late  1.05

# The kit gives the level's macros (typical_macros) a typical view only
foreach macro $typical_macros {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$macro]
}
