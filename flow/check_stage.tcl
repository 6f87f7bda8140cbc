# ==============================================================================
# check_stage.tcl  Stop the flow on a broken placed database
# ==============================================================================

source flow/platform.tcl

set build build/$level-$rev
load_design $build/4_place.odb

set block  [ord::get_db_block]
set faults 0

proc fault {message} {
  puts "FLOW FAULT: $message"
  incr ::faults
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Any warning while the SDC is read is a name that matched nothing or a
# constraint that was dropped
sta::redirect_string_begin
set sdc_failed [catch {read_sdc constraints/$level.sdc} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages
if {$sdc_failed} {
  fault "constraint: $sdc_error"
}
foreach line [split $sdc_messages \n] {
  if {[regexp -nocase {warning|error} $line]} {
    fault "constraint: $line"
  }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
  -loops -generated_clocks
set setup_messages [sta::redirect_string_end]
puts $setup_messages
foreach line [split $setup_messages \n] {
  if {[regexp {^Warning} $line]} {
    fault "timing setup: $line"
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  set name [$instance getName]
  if {![$instance isPlaced]} {
    fault "macro $name is not placed"
    continue
  }
  lappend macros $instance
  set box [$instance getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
}

for {set first 0} {$first < [llength $macros]} {incr first} {
  set box [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fault "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_supplies 0
foreach instance [$block getInsts] {
  foreach pin [$instance getITerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$pin getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fault "supply pin [$instance getName]/[[$pin getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open_supplies > 10} {
  fault "[expr {$open_supplies - 10}] more supply pins are not connected"
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && ![llength [$net getBTerms]]} {
    fault "supply net [$net getName] has no pin"
  }
}

# ------------------------------------------------------------------------------
# Standard cells
# ------------------------------------------------------------------------------

check_placement -verbose

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$faults} {
  puts "check_stage.tcl: $faults faults in $build/4_place.odb"
  exit 1
}
puts "check_stage.tcl: $build/4_place.odb has no flow fault"
