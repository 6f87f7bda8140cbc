# ==============================================================================
# flat_load.tcl  Flat netlist of a level at one corner
# ==============================================================================

set corner $::env(FLAT_CORNER)
set top    $::env(FLAT_TOP)

source flow/platform.tcl

# ------------------------------------------------------------------------------
# Cells and macros
# ------------------------------------------------------------------------------

suppress_msg 1212
foreach file [concat [liberty_files $corner] [macro_liberty_files]] {
  read_liberty $file
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# Hardened blocks are read as netlists, never as their timing views, so that
# paths inside them are timed with the top's clocks. Fill, decap and tap
# cells have no Liberty view and stay empty black boxes.
foreach block $::env(FLAT_BLOCK_NETLISTS) {
  read_verilog $block
}
read_verilog $::env(FLAT_NETLIST)
link_design $top

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {$::env(FLAT_SPEF) ne ""} {
  read_spef $::env(FLAT_SPEF)
}

set block_instances {}
dict for {block spef} $::env(FLAT_BLOCK_SPEFS) {
  set copies [get_cells -hierarchical -quiet -filter "ref_name == $block"]
  if {![llength $copies]} {
    error "flat: no instance of $block in $top"
  }
  foreach instance $copies {
    set path [get_full_name $instance]
    read_spef -path $path $spef
    lappend block_instances $path
  }
}
puts "flat: $top at $corner in mode $::env(SIGNOFF_MODE), [llength $block_instances] blocks with parasitics ([join $block_instances {, }])"

# Nets that drive a load and carry no parasitics, the level's own nets of a
# dry run aside
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} {
    lappend unannotated $name
  }
}
puts "flat: [llength $unannotated] loaded nets without parasitics[expr {[llength $unannotated] ? ", first [lindex $unannotated 0]" : ""}]"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The level's own SDC in sign-off's mode, on propagated clocks and with the
# derates that it sets taken as on-chip variation. A power session reads none.
if {$::env(FLAT_SDC) ne ""} {
  set_operating_conditions -analysis_type on_chip_variation
  set ::clock_tree_built 1
  source $::env(FLAT_SDC)
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}
