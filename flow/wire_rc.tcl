# ==============================================================================
# wire_rc.tcl  Signal wire estimates scaled to the level's extraction
# ==============================================================================

# The kit's estimates are read from its own RC script and their capacitance
# scaled by signal_cap_scale, on every routing layer and for the placement
# estimate of signal nets. Clock nets keep their own wire setting.
set channel [open $platform_dir/setRC.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_layer_rc -layer (M[2-9]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $signal_cap_scale}]
  } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> resistance capacitance]} {
    set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $signal_cap_scale}]
  }
}
close $channel
