# Buffers of a final layout by kind and unit, and the hold paths behind them at FF
#   DEF=build/posadas_clb_1200/pnr/final.def SPEF=build/posadas_clb_1200/pnr/final.spef \
#   SDC_FUNC=constraints/posadas_clb_1200_func.sdc OUT=build/r5/grade \
#   openroad -no_init -no_splash -threads 4 -exit scripts/buffer_census.tcl
# then scripts/buffer_census.py turns OUT into tables.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl

proc fail {detail} {
  puts "FAIL buffer_census $detail"
  exit 1
}

foreach name {DEF SPEF SDC_FUNC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)] || [file size $::env($name)] == 0} {
    fail "$name is not set, or its file is missing or empty"
  }
}
if {![info exists ::env(OUT)] || $::env(OUT) eq ""} { fail "OUT is not set" }
set out $::env(OUT)
file mkdir $out

suppress_message STA 1212
suppress_message STA 1140
suppress_message ORD 2011
suppress_message ORD 2056

# Layout at SS and FF, as the flow's own stages read it
# Hold is reported at FF only, but the port budgets take their reference
# register from both corners, so a single corner would move the port paths.
if {[catch {read_libraries {SS FF}} message]} { fail "libraries do not read: $message" }
if {[catch {read_def $::env(DEF)} message]} { fail "$::env(DEF) does not read: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(DEF) holds no design" }
set ::clock_tree_built 1

if {[catch {read_sdc $::env(SDC_FUNC)} message]} { fail "$::env(SDC_FUNC) does not read: $message" }
foreach corner {ss ff} {
  if {[catch {read_spef -corner $corner $::env(SPEF)} message]} { fail "$::env(SPEF) does not read: $message" }
}

# Every net with a load must carry parasitics, or its hold is timed without
# wire. Spare cells and unused adder outputs drive nothing and have none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "no parasitic annotation report"
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} { continue }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || $net eq "NULL"} { continue }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] + [llength [get_ports -quiet -of_objects $net]] > 0} { lappend unannotated $name }
}
set unannotated [lsort -unique $unannotated]
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] pins of loaded nets without parasitics in $::env(SPEF) ([join [lrange $unannotated 0 3] {, }])"
}

# Cell classes
proc plain {name} { return [string map {\\ {}} $name] }
proc is_buffer {master} { return [regexp {^(BUF|HB\d|CKBUF)} [$master getName]] }
proc is_inverter {master} { return [regexp {^(INV|CKINV)} [$master getName]] }
proc is_register {master} { return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]] }

proc unit_of_name {name} {
  if {[regexp {^(u_[A-Za-z_]+(\[\d+\])?)\.} $name -> unit]} { return $unit }
  return ""
}

# Kind by the name that each stage gives its cells
proc kind_of {name} {
  foreach {pattern kind} {
    hold*             hold
    rebuffer*         setup
    split*            setup
    fanout*           electrical
    load_slew*        electrical
    max_cap*          electrical
    max_length*       electrical
    wire*             electrical
    input*            port
    output*           port
    scan_out_buffer_* port
    clkbuf*           clock
    clkload*          clock
    eco_clock_leaf_*  clock
    spare_*           spare
  } {
    if {[string match $pattern $name]} { return $kind }
  }
  return netlist
}

# Loads of a net, followed through buffers
# Each load is {class unit instance pin}, class being macro, port, scan
# (SI pin or scan_out port), register or logic.
set loads_of_net [dict create]
proc net_loads {net} {
  global loads_of_net
  set key [$net getId]
  if {[dict exists $loads_of_net $key]} { return [dict get $loads_of_net $key] }
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set port [$bterm getName]
      set class [expr {[string match scan_out* $port] ? "scan" : "port"}]
      lappend loads [list $class ports $port ""]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [plain [$inst getName]]
    set pin [[$iterm getMTerm] getName]
    if {[is_buffer $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend loads {*}[net_loads [$out getNet]] }
      }
      continue
    }
    if {[is_block $inst]} {
      set class macro
    } elseif {[is_register $master] && $pin eq "SI"} {
      set class scan
    } elseif {[is_register $master]} {
      set class register
    } else {
      set class logic
    }
    lappend loads [list $class [unit_of_name $name] $name $pin]
  }
  dict set loads_of_net $key $loads
  return $loads
}

# Driver of a net, followed back through buffers: {class unit instance pin}
proc net_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port ports [$bterm getName] ""] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [plain [$inst getName]]
    if {[is_buffer $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return [net_source [$input getNet]] }
      }
    }
    if {[is_block $inst]} { return [list macro [unit_of_name $name] $name [[$iterm getMTerm] getName]] }
    if {[is_register $master]} { return [list register [unit_of_name $name] $name [[$iterm getMTerm] getName]] }
    return [list logic [unit_of_name $name] $name [[$iterm getMTerm] getName]]
  }
  return [list none "" "" ""]
}

# Unit of a cell whose name has none: the unit that holds more than half of
# its loads, else "several"
proc unit_by_loads {loads} {
  set count [dict create]
  foreach load $loads { dict incr count [lindex $load 1] }
  foreach unit [dict keys $count] {
    if {$unit ne "" && [dict get $count $unit] * 2 > [llength $loads]} { return $unit }
  }
  return several
}

# Clock net at a register's clock pin, to tell whether two registers share
# their last clock buffer or gate
proc clock_net {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { return "" }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return "" }
  return [[$pin getNet] getName]
}

# Path kind of a hold buffer, from what it drives and what feeds it
proc hold_path_kind {loads source} {
  set classes [lsort -unique [lmap load $loads {lindex $load 0}]]
  if {"macro" in $classes} { return sram_input }
  if {$classes eq "scan"} { return scan_link }
  if {"port" in $classes || [lindex $source 0] eq "port"} { return port }
  if {$classes eq "register" && [lindex $source 0] eq "register"} { return register_to_register }
  return other
}

# Census
set census [open $out/buffers.tsv w]
puts $census [join {instance master kind unit inverter area_um2 path_kind source loads first_load} \t]
set cell_area 0.0
set counted 0
set hold_loads [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Standard-cell area as sign-off counts it: ties in, taps and fill out
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {$type ne "CORE"} { continue }
  set name [plain [$inst getName]]
  set kind [kind_of $name]
  set buffer [is_buffer $master]
  # Inverters count only where a repair stage or the tree put them in.
  if {!$buffer && !([is_inverter $master] && $kind ni {netlist spare})} { continue }

  set output ""
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    if {[$iterm isInputSignal]} { set input [$iterm getNet] }
  }
  set loads [expr {$output eq "" || $output eq "NULL" ? {} : [net_loads $output]}]
  set source [expr {$input eq "" || $input eq "NULL" ? {none "" "" ""} : [net_source $input]}]
  set unit [unit_of_name $name]
  if {$unit eq ""} { set unit [unit_by_loads $loads] }
  set path_kind ""
  if {$kind eq "hold"} {
    set path_kind [hold_path_kind $loads $source]
    set launch_clock [expr {[lindex $source 0] eq "register" ? [clock_net [lindex $source 2]] : ""}]
    foreach load $loads {
      lassign $load class load_unit load_name pin
      if {$class eq "logic"} { continue }
      set endpoint [expr {$pin eq "" ? $load_name : "$load_name/$pin"}]
      set shared ""
      if {$launch_clock ne "" && $class in {register scan} && $pin ne ""} {
        set shared [expr {[clock_net $load_name] eq $launch_clock}]
      }
      dict set hold_loads $endpoint [list $path_kind $shared]
    }
  }
  set first [lindex $loads 0]
  puts $census [join [list $name [$master getName] $kind $unit [expr {!$buffer}] \
    [format %.5f [master_area $master]] $path_kind "[lindex $source 0]:[lindex $source 2]" [llength $loads] \
    "[lindex $first 0]:[lindex $first 2]/[lindex $first 3]"] \t]
  incr counted
}
close $census

# Every scan link from a register, and those whose two registers share
# their clock net
set scan_links 0
set shared_links 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} { continue }
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} { continue }
  set source [net_source [$si getNet]]
  if {[lindex $source 0] ne "register"} { continue }
  incr scan_links
  if {[clock_net [lindex $source 2]] eq [clock_net [plain [$inst getName]]]} { incr shared_links }
}

set summary [open $out/layout.txt w]
puts $summary "def\t$::env(DEF)"
puts $summary "def_file\t[file normalize $::env(DEF)]"
puts $summary "spef\t$::env(SPEF)"
puts $summary "scan_links\t$scan_links"
puts $summary "scan_links_on_one_clock_net\t$shared_links"
puts $summary "standard_cell_area_um2\t[format %.4f $cell_area]"
puts $summary "buffers_and_repair_inverters\t$counted"
puts $summary "hold_endpoints\t[dict size $hold_loads]"
close $summary
puts "buffer_census: $counted buffers and repair inverters, [dict size $hold_loads] endpoints behind hold buffers"

# Hold paths at FF
# One worst path to every end that a hold buffer feeds, in the functional
# mode. It checks the SI pins as well, and with the kit's views the timer
# cuts the gated clocks when scan_en is held high, so the shift mode would
# leave most scan links unclocked.
set endpoints [open $out/hold_endpoints.tsv w]
set pins {}
dict for {endpoint entry} $hold_loads {
  puts $endpoints [join [list $endpoint {*}$entry] \t]
  if {[string first / $endpoint] >= 0} {
    set pin [get_pins -quiet $endpoint]
  } else {
    set pin [get_ports -quiet $endpoint]
  }
  if {[llength $pin] != 1} { fail "the timer finds no pin $endpoint" }
  lappend pins $pin
}
close $endpoints

set report $out/hold_func.rpt
file delete $report
if {[catch {
  report_checks -path_delay min -corner ff -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 \
    -digits 3 -no_line_splits > $report
} message]} { fail "hold report: $message" }
if {![file exists $report]} { fail "hold report was not written" }
set file [open $report]
set found [regexp -all {slack \((MET|VIOLATED)\)} [read $file]]
close $file
puts "buffer_census: $found hold paths to [llength $pins] ends in [file tail $report]"
if {$found != [llength $pins]} { fail "$found hold paths for [llength $pins] ends" }
