# ----------------------------------------------------------------------
# stage.tcl    Reading and saving the layout stages
# ----------------------------------------------------------------------

source tools/hold_repair.tcl

proc read_kit {} {
  global tech_lef cell_lefs macro_lefs macro_masters lib_dir threshold_tags corners

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }

  define_corners {*}[dict keys $corners]
  dict for {corner tag} $corners {
    foreach threshold $threshold_tags {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        set pattern $lib_dir/asap7sc7p5t_${group}_${threshold}VT_${tag}_nldm_*.lib*
        read_liberty -corner $corner [lindex [lsort [glob $pattern]] 0]
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
  }
}

proc set_parasitics {} {
  global rc_script upper_layer_rc

  source $rc_script
  dict for {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

proc read_constraints {} {
  global sdc_file dont_use_cells

  read_sdc $sdc_file
  probe_constraints $sdc_file
  set_parasitics
  set_dont_use $dont_use_cells
}

proc open_stage {stage} {
  global build_dir thread_count

  set_thread_count $thread_count
  read_kit
  read_db $build_dir/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  global build_dir

  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  write_verilog $build_dir/$stage.v
}

# Round a length in microns to a multiple of a step
proc snap {value step {offset 0.0}} {
  return [expr {$offset + round(($value - $offset) / $step) * $step}]
}

proc snap_down {value step {offset 0.0}} {
  return [expr {$offset + floor(($value - $offset) / $step + 1e-6) * $step}]
}

proc snap_up {value step {offset 0.0}} {
  return [expr {$offset + ceil(($value - $offset) / $step - 1e-6) * $step}]
}

proc microns {dbu_value} {
  return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {micron_value} {
  return [expr {round($micron_value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
