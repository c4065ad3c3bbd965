set build_dir $::env(BUILD_DIR)
set view_dir $build_dir/views
file mkdir $view_dir
set view $::env(VIEW)

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set liberty_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# abstract
if {$view eq "lef"} {
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  read_lef $::env(SRAM_LEF)
  read_db $build_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/cpi.lef

  # The abstract also blocks met5 and the wells over the whole block. Only
  # the supply straps are on met5, and they are pins, so the obstructions are
  # cut back to the layers that the block routes on.
  set routed {li1 met1 met2 met3 met4}
  set handle [open $view_dir/cpi.lef]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set section ""
  set keep 1
  set pin_layers [dict create]
  set obstructions {}
  foreach line $lines {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
      set section $name
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section OBS
    } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      if {$section eq "OBS"} {
        set keep [expr {$layer in $routed}]
        if {$keep} {
          lappend obstructions $layer
        }
      } elseif {$section ne ""} {
        dict lappend pin_layers $section $layer
      }
    } elseif {$section eq "OBS" && [regexp {^\s*END\s*$} $line]} {
      set section ""
      set keep 1
    }
    if {$keep} {
      lappend kept $line
    }
  }
  set handle [open $view_dir/cpi.lef w]
  puts -nonewline $handle [join $kept \n]
  close $handle

  # abstract contents
  if {$obstructions ne $routed} {
    utl::error FLW 702 "cpi.lef obstructs $obstructions, not $routed"
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pin_layers $name]} {
      utl::error FLW 703 "cpi.lef has no pin $name"
    }
    set layers [lsort -unique [dict get $pin_layers $name]]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {($supply && $layers ne "met5") || (!$supply && [llength [lsearch -all -inline -not -regexp $layers {^met[1-4]$}]])} {
      utl::error FLW 704 "cpi.lef pin $name is on $layers"
    }
  }
  puts "cpi.lef: [dict size $pin_layers] pins, supply on met5, obstructions on $obstructions"
  exit
}

# timing model
# One corner per session, because with several corners loaded the fast
# model takes the slow corner's clock-to-output and hides hold misses.
array set library {
  slow sky130_fd_sc_hd__ss_100C_1v60
  typical sky130_fd_sc_hd__tt_025C_1v80
  fast sky130_fd_sc_hd__ff_n40C_1v95
}
if {![info exists library($view)]} {
  utl::error FLW 701 "VIEW is $view, not lef, slow, typical or fast"
}
define_corners $view
read_liberty -corner $view $liberty_dir/$library($view).lib
read_liberty -corner $view $::env(SRAM_LIB)
read_db $build_dir/6_final.odb

# The integrator drives the pins, so the constraints are read without the
# block's own driving cells.
set ::env(VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final_$view.spef
write_timing_model -library_name cpi_$view -cell_name cpi $view_dir/cpi_$view.lib
