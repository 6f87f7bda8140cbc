# ==============================================================================
# synth.tcl  Yosys synthesis of one level
# ==============================================================================

yosys -import
source flow/platform.tcl

set rtl_dir $::env(RTL_DIR)
set build   build/$level-$rev
set period  $::env(CORE_PERIOD_PS)

file mkdir $build/reports

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Flops come from RVT alone, for their leakage. ABC maps the logic to LVT and
# RVT, and SLVT is left to the placer's repair so that its share stays small.
set flop_liberty  [lindex [liberty_files slow RVT] end]
set logic_liberty [liberty_files slow {LVT RVT}]
set all_liberty   [concat [liberty_files slow] [macro_liberty_files]]

foreach file $all_liberty {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# A block's timing view counts only in the area report: read ahead of
# elaboration, its cell would replace the parameterised black box
set stat_only_liberty {}
foreach block $blocks {
  set view [block_view $block _slow.lib]
  if {[file exists $view]} {
    lappend stat_only_liberty $view
  }
}

set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}

# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------

set sources [list $rtl_dir/hpe_pkg.sv]
foreach file [lsort [glob $rtl_dir/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}

# The top keeps each mover as a black box, timed by the mover's own views
set boxes {}
foreach block $blocks {
  lappend boxes --blackboxed-module $block
}

read_slang --top $level -D SYNTHESIS --ignore-assertions {*}$boxes {*}$sources
setattr -unset init
hierarchy -check -top $level

# The mover is hardened with its default parameters, which the netlist of the
# top must not name, because the timing tools read no parameters
if {"hpe_mover" in $blocks} {
  setparam -unset READ_SLOTS t:hpe_mover
}

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

# Parallel-prefix carries in place of the kit's ripple adder cells
synth -top $level -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------

# Flops are named after the register they hold, for quick equivalence
splitnets
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty $flop_liberty {*}$dont_use
opt

# ------------------------------------------------------------------------------
# Logic
# ------------------------------------------------------------------------------

setundef -zero

set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_R"
puts $channel "set_load 3.9"
close $channel

set abc_liberty {}
foreach file $logic_liberty {
  lappend abc_liberty -liberty $file
}
abc -D $period -constr $constraints {*}$abc_liberty {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

tee -o $build/reports/synth_check.txt check -assert -mapped

set stat_liberty {}
foreach file [concat $all_liberty $stat_only_liberty] {
  lappend stat_liberty -liberty $file
}
set statistics [tee -s result.string -o $build/reports/synth_stat.txt stat {*}$stat_liberty]
set area 0.0
regexp {Chip area for module '\\[^']+': ([0-9.]+)} $statistics -> area

set cells [tee -q -s result.string select -count t:*_ASAP7_75t_*]
set slvt  [tee -q -s result.string select -count t:*_ASAP7_75t_SL]
regexp {(\d+) objects} $cells -> cells
regexp {(\d+) objects} $slvt -> slvt
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]

set summary [open $build/reports/synth_summary.txt w]
puts $summary [format "standard cells  %d" $cells]
puts $summary [format "SLVT cells      %d" $slvt]
puts $summary [format "SLVT share      %.1f %%" $share]
puts $summary [format "cell area       %.1f um2" $area]
close $summary
log [format "Standard cells %d, SLVT %d (%.1f%%), area %.1f um2" $cells $slvt $share $area]

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
