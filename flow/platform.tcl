# ==============================================================================
# platform.tcl  ASAP7 views, layer RC and tracks
# ==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set site         asap7sc7p5t
set level        $::env(LEVEL)
set rev          $::env(REV)

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set macros [list fakeram_256x64 fakeregfile_128x64]

# The top places the mover as a hardened block, from the views of its own run
set blocks {}
if {$level eq "hpe"} {
  set blocks [list hpe_mover]
}

proc block_view {block suffix} {
  return build/$block-$::rev/$block$suffix
}

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

set corner_codes {slow SS typical TT fast FF}
set flavours     {RVT LVT SLVT}

proc liberty_files {corner {chosen {}}} {
  if {$chosen eq ""} {
    set chosen $::flavours
  }
  set code [dict get $::corner_codes $corner]
  set files {}
  foreach flavour $chosen {
    lappend files \
      $::lib_dir/asap7sc7p5t_AO_${flavour}_${code}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${flavour}_${code}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${flavour}_${code}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${code}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${flavour}_${code}_nldm_220123.lib
  }
  return $files
}

# The kit has one typical view of each macro, used at every corner
proc macro_liberty_files {} {
  set files {}
  foreach macro $::macros {
    lappend files $::lib_dir/$macro.lib
  }
  return $files
}

# ------------------------------------------------------------------------------
# Cells kept from synthesis and repair
# ------------------------------------------------------------------------------

# DFFHQx4 has no scan twin. The clock gate wrapper instantiates its ICG cells.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ------------------------------------------------------------------------------
# Loading a design
# ------------------------------------------------------------------------------

# Reads the netlist or database of a stage with the views of the given corners
proc load_design {design {corners slow}} {
  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
      read_lef $lef
    }
    foreach macro $::macros {
      read_lef $::platform_dir/lef/$macro.lef
    }
    foreach block $::blocks {
      read_lef [block_view $block .lef]
    }
  }

  source $::platform_dir/liberty_suppressions.tcl

  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files [concat [liberty_files $corner] [macro_liberty_files]]
    foreach block $::blocks {
      set view [block_view $block _$corner.lib]
      if {[file exists $view]} {
        lappend files $view
      } else {
        puts "WARNING: no $corner timing view of $block ($view), paths through it are untimed"
      }
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }

  if {[file extension $design] ne ".odb"} {
    read_verilog $design
    link_design $::level
  }

  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  set_thread_count $::env(NUM_THREADS)
}

proc make_platform_tracks {} {
  source $::platform_dir/openRoad/make_tracks.tcl
}
