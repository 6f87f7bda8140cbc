# ==============================================================================
# cts_hpe.tcl  Top level's own steps around the clock tree
# ==============================================================================

# ------------------------------------------------------------------------------
# Root clock gates
# ------------------------------------------------------------------------------

# The placer puts a root gate amid its branch, and the tree from the clock pin
# to the gates then crosses the die. The gates on the clock sources' nets
# stand in a row under the clock pin instead.
proc before_tree {} {
  global block clock_nets root_gate_offset
  set root_gates {}
  foreach instance [$block getInsts] {
    if {[string match ICG* [[$instance getMaster] getName]] && [[$instance findITerm CLK] getNet] in $clock_nets} {
      lappend root_gates $instance
    }
  }
  foreach net $clock_nets {
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {[$box yMin] - [ord::microns_to_dbu $root_gate_offset]}]
      set step [ord::microns_to_dbu 1.0]
      set index 0
      foreach instance $root_gates {
        if {[[$instance findITerm CLK] getNet] ne $net} {
          continue
        }
        set width [[$instance getMaster] getWidth]
        $instance setLocation [expr {$x + ($index - 3) * ($width + $step)}] $y
        incr index
      }
    }
  }
  detailed_placement
  foreach instance $root_gates {
    $instance setPlacementStatus FIRM
  }
  puts "cts: [llength $root_gates] root clock gates under the clock pins"
}

