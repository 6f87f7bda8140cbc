# ==============================================================================
# clock_skew.tcl  core_clk skew across the hierarchy, one corner
# ==============================================================================

source scripts/flat_load.tcl

set clock     core_clk
set limit_ps  100.0

# ------------------------------------------------------------------------------
# Arrival at every register
# ------------------------------------------------------------------------------

# The SDC's helper gives each register's latency at its active edge, midway
# between the early and late arrival. Clock gates are no registers there, and
# the memories are shown apart.
set latencies [::clock_arrival::latencies $macros]
if {![dict exists $latencies $clock]} {
  puts "clock_skew $top $corner: FAIL: $clock reaches no register"
  exit 1
}

set arrivals {}
dict for {pin corners} [dict get $latencies $clock] {
  dict for {scene seconds} $corners {
    lappend arrivals [list [expr {$seconds * 1e12}] [get_full_name $pin]]
  }
}
set arrivals [lsort -real -index 0 $arrivals]

# ------------------------------------------------------------------------------
# Spread by level
# ------------------------------------------------------------------------------

set groups [dict create $top {}]
foreach instance $block_instances {
  dict set groups $instance {}
}
foreach arrival $arrivals {
  set group $top
  foreach instance $block_instances {
    if {[string first "$instance/" [lindex $arrival 1]] == 0} {
      set group $instance
    }
  }
  dict lappend groups $group $arrival
}

dict for {group members} $groups {
  if {![llength $members]} {
    puts [format "skew: %-10s no registers" $group]
    continue
  }
  set earliest [lindex $members 0 0]
  set latest   [lindex $members end 0]
  puts [format "skew: %-10s %6d registers  %7.1f to %7.1f ps  spread %6.1f ps" \
          $group [llength $members] $earliest $latest [expr {$latest - $earliest}]]
}

set memory_arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
    dict for {scene seconds} $corners {
      lappend memory_arrivals [expr {$seconds * 1e12}]
    }
  }
}
if {[llength $memory_arrivals]} {
  set memory_arrivals [lsort -real $memory_arrivals]
  puts [format "skew: memories   %6d clock pins %7.1f to %7.1f ps, not judged" \
          [llength $memory_arrivals] [lindex $memory_arrivals 0] [lindex $memory_arrivals end]]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

lassign [lindex $arrivals 0]   earliest first_pin
lassign [lindex $arrivals end] latest   last_pin
set spread [expr {$latest - $earliest}]
puts [format "skew: earliest %.1f ps at %s" $earliest $first_pin]
puts [format "skew: latest   %.1f ps at %s" $latest $last_pin]

set title [format "clock_skew %s %s %s: %.1f ps over %d registers (at most %.0f)" \
             $top $clock $corner $spread [llength $arrivals] $limit_ps]
if {$::env(FLAT_DRY_RUN) eq "1"} {
  append title " (dry run)"
}
set missing_parasitics [expr {[llength $unannotated] && $::env(FLAT_DRY_RUN) ne "1"}]
if {$spread > $limit_ps || $missing_parasitics} {
  puts "$title: FAIL[expr {$missing_parasitics ? ", [llength $unannotated] nets without parasitics" : ""}]"
  exit 1
}
puts "$title: PASS"
