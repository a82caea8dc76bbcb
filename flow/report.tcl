# Report procedures shared by the levels

# Load a final database at one corner, as sign-off times it
proc load_final {stage corner} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib [expr {$corner eq "ff" ? $::env(FF_LIB_FILES) : $::env(LIB_FILES)}] {
    read_liberty $lib
  }
  read_db $::env(BUILD_DIR)/$stage.odb
}

# Time the extracted wires. The constraints are read once the parasitics
# stand and the parasitics again behind them, because the port budgets
# count from the mean clock arrival that the wires give.
proc read_extracted {spef} {
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef $spef
}

# Write the worst paths, the limit violators and the skew of a final
# database, each to a file of its own
proc write_final_paths {prefix} {
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.rpt
  report_clock_skew > $prefix.skew.rpt
}

# Count the data nets with any pin over a slew limit in ps
proc count_slow_nets {limit} {
  set slow_nets {}
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "INF" && $slew > $limit} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set slow_nets [get_full_name $net] 1
      }
    }
  }
  return [dict size $slow_nets]
}

# Count the data nets whose driver is over a slew limit in ps
proc count_slow_drivers {limit} {
  set count 0
  foreach net [get_nets *] {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq "" || [sta::is_clock $driver]} continue
    if {[get_property $driver slew_max] > $limit} {
      incr count
    }
  }
  return $count
}

# Count the endpoints within a margin in ps of a hold miss
proc count_near_hold {endpoints margin} {
  set count 0
  foreach pin $endpoints {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $margin} {
      incr count
    }
  }
  return $count
}

# Sum the cells by threshold and hold buffers, fillers aside. Macros,
# hardened blocks and taps count apart as fixed area.
proc cell_summary {} {
  set cells 0
  set slvt 0
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  set fixed_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $::filler_cells} continue
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock] || $name eq $::tap_master} {
      set fixed_area [expr {$fixed_area + $size}]
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $size}]
    }
  }
  return [dict create cells $cells slvt $slvt area $area hold_cells $hold_cells hold_area $hold_area \
    fixed_area $fixed_area]
}

# Count the router's violations in its report
proc count_router_violations {file} {
  set violations 0
  set drc_file [open $file]
  foreach line [split [read $drc_file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $drc_file
  return $violations
}

# Sort a hold endpoint into scan input, the insert-and-release loop's
# registers, other register data or other (ports, banks, clock gates)
proc hold_class {pin} {
  set name [get_full_name $pin]
  set cell [get_property [get_property $pin instance] ref_name]
  set port [get_property $pin lib_pin_name]
  if {![string match SDF* $cell] && ![string match DFF* $cell]} {
    return other
  }
  if {$port eq "SI"} {
    return scan
  }
  if {$port ne "D"} {
    return other
  }
  foreach pattern $::loop_registers {
    if {[string match $pattern $name]} {
      return loop
    }
  }
  return data
}

# Count the hold endpoints of each class under each of a list of slacks in
# ps, and write one line per class and slack
proc write_hold_histogram {out limits} {
  set counts {}
  set endpoints {}
  foreach pin [all_registers -data_pins] {
    lappend endpoints $pin [hold_class $pin]
  }
  foreach port [all_outputs] {
    lappend endpoints $port other
  }
  foreach {pin class} $endpoints {
    set slack [get_property $pin slack_min]
    if {$slack eq "INF"} continue
    foreach limit $limits {
      if {$slack < $limit} {
        dict incr counts "$class $limit"
      }
    }
  }
  foreach class {scan loop data other} {
    foreach limit $limits {
      set count [expr {[dict exists $counts "$class $limit"] ? [dict get $counts "$class $limit"] : 0}]
      puts $out "hold_endpoints_under_${limit}ps $class $count"
    }
  }
}
