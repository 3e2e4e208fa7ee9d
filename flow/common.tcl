# Procedures shared by the layout stages

proc liberty_files {corner} {
  global lib_dir vt_flavors cell_groups
  set files {}
  foreach vt $vt_flavors {
    foreach group $cell_groups {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
  }
  return $files
}

# With corners, each gets its own Liberty; the memories have a typical view only.
proc read_libraries {{corners {}}} {
  global tech_lef cell_lefs macro_lefs macro_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {[llength $corners] == 0} {
    foreach lib [concat [liberty_files SS] $macro_libs] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}[lmap corner $corners {string tolower $corner}]
  foreach corner $corners {
    foreach lib [concat [liberty_files $corner] $macro_libs] {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
}

proc set_layer_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# Load the previous stage's database with its timing setup
proc load_stage {name {corners {}}} {
  global results sdc_func dont_use_cells signal_layers clock_layers threads
  set_thread_count $threads
  read_libraries $corners
  read_db $results/$name.odb
  read_sdc $sdc_func
  set_layer_parasitics
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

proc micron {value} {
  return [ord::microns_to_dbu $value]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc is_block {inst} {
  return [string match BLOCK* [[$inst getMaster] getType]]
}

# Detailed route, then the nets that the router's report still names are
# taken up and routed again from their guides, a few times at most.
proc route_in_detail {report args} {
  set block [ord::get_db_block]
  detailed_route -output_drc $report {*}$args
  for {set round 1} {$round <= $::route_rounds} {incr round} {
    set names {}
    set file [open $report]
    while {[gets $file line] >= 0} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS} && $name ni $names} { lappend names $name }
      }
    }
    close $file
    if {[llength $names] == 0} { return 0 }
    set taken 0
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} { continue }
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
    puts "route: round $round, [llength $names] nets named in $report, $taken routed again"
    detailed_route -output_drc $report {*}$args
  }
  return [llength $names]
}
