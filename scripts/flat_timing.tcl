# ==============================================================================
# flat_timing.tcl  Setup and hold across the hierarchy, one corner
# ==============================================================================

source scripts/flat_load.tcl

set failures {}
if {[llength $unannotated] && $::env(FLAT_DRY_RUN) ne "1"} {
  lappend failures "[llength $unannotated] loaded nets without parasitics"
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

# An infinite slack means that the SDC reached no path, which is a failure too
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {$worst > 1e20} {
    lappend failures "no $check path is timed"
    puts [format "flat: %-5s  no timed path" $check]
    continue
  }
  puts [format "flat: %-5s  WNS %9.2f ps  TNS %11.2f ps" $check $worst $total]
  if {$worst < 0} {
    lappend failures [format "%s WNS %.2f ps" $check $worst]
  }
  report_checks -path_delay $side -format end -group_path_count 5 -digits 2
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set title "flat_timing $top $::env(SIGNOFF_MODE) $corner"
if {$::env(FLAT_DRY_RUN) eq "1"} {
  append title " (dry run, [llength $unannotated] nets without parasitics)"
}
if {[llength $failures]} {
  puts "$title: FAIL: [join $failures {; }]"
  exit 1
}
puts "$title: PASS"
