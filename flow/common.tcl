# Layout procedures shared by the stages

set_thread_count $::env(LAYOUT_THREADS)

proc read_libraries {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# Load the previous stage with its constraints and wire estimates
proc load_stage {odb} {
  read_libraries
  read_db $odb
  read_constraints
  set_layers
}

proc read_constraints {} {
  set_dont_use $::dont_use_cells
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc set_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
}

proc save_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
  write_def $::env(BUILD_DIR)/$name.def
  puts "saved $name"
}

# Stop the run, so that make stops too
proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Fail on any endpoint that no constraint reaches
proc check_constrained {} {
  with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
  if {[regexp {There are (\d+) unconstrained endpoints} $report -> count]} {
    puts $report
    fail "$count unconstrained endpoints"
  }
  puts "every endpoint is constrained"
}

# Fail on any supply pin off its net, and on any fixed instance that the
# grid does not reach. Cells that are not legalized yet sit off the rails,
# so placed is given only once they are.
proc check_supplies {{placed 0}} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
  set options [expr {$placed ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      fail "supply $net: $message"
    }
  }
  puts "both supplies reach every instance"
}

# Find a site in the libraries
proc find_site {name} {
  set site ""
  foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $name] ne "NULL"} {
      set site [$lib findSite $name]
    }
  }
  if {$site eq ""} {
    fail "no site $name"
  }
  return $site
}

# Return the names of the instances of a master in dictionary order, and
# fail unless there are as many as expected
proc instances_of {master count} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    fail "expected $count instances of $master, found [llength $names]"
  }
  return [lsort -dictionary $names]
}

# Expand port names to their bits, each name's in dictionary order
proc port_bits {names} {
  set bits {}
  foreach name $names {
    set ports [lsort -dictionary [lmap port [get_ports $name] {get_full_name $port}]]
    if {![llength $ports]} {
      fail "no port $name"
    }
    lappend bits {*}$ports
  }
  return $bits
}

# Replace every flop by its scan twin of the same drive and threshold, but
# for those whose names match keep. The twin has two more pins, which the
# database cannot swap in place, so each flop is rebuilt under its own name
# with D, CLK and QN on their nets. Fails on any other flop left without a
# twin, and returns the names of the flops kept.
proc swap_scan_flops {{keep ""}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_pairs $master]} continue
    set name [$inst getName]
    if {$keep ne "" && [regexp $keep $name]} {
      lappend kept $name
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_pairs $master]] $name]
    dict for {pin net} $nets {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
  }
  global_connect
  puts "$swapped flops swapped for scan flops"

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] &&
        ![string match ICG* [$master getName]] && !($keep ne "" && [regexp $keep [$inst getName]])} {
      fail "[$inst getName] ([$master getName]) has no scan twin"
    }
  }
  return $kept
}

# Legalize, with the rails checked on every cell
proc legalize {} {
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  check_supplies 1
}

# Repair slew and load on the data nets with the given ports lifted from
# case analysis, because repair leaves a net under case analysis unbuffered
# and scan_en reaches every flop
proc repair_slew {ports} {
  unset_case_analysis [get_ports $ports]
  repair_design -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin
  set_case_analysis 0 [get_ports $ports]
}

# Keep the buffers on the ports through the later repairs, which may
# remove a port's buffer where a flop or gate alone takes the port. Ports
# that meet logic directly, such as those under case analysis, are left
# free, so that repair may buffer them.
proc keep_port_buffers {} {
  set kept 0
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getSigType] ne "SIGNAL" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "$kept port buffers kept"
}

# Upsize the tree's buffers, one size a round, until no clock pin that
# they drive reads over the aim. The tree stage sees its wires through
# placement estimates, which read a fifth of the routed slew on the top's
# long branches, so the drivers are sized again on the routed estimates.
proc upsize_clock_buffers {aim sizes} {
  set upsized 0
  for {set round 1} {$round < [llength $sizes]} {incr round} {
    set swaps {}
    foreach output [get_pins -hierarchical */Y] {
      if {![sta::is_clock $output]} continue
      set inst [get_property $output instance]
      set size [lsearch -exact $sizes [get_property $inst ref_name]]
      if {$size < 0 || $size == [llength $sizes] - 1} continue
      set worst 0.0
      foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
      if {$worst > $aim} {
        lappend swaps [list $inst [lindex $sizes [expr {$size + 1}]] $worst]
      }
    }
    if {![llength $swaps]} break
    foreach swap $swaps {
      lassign $swap inst master worst
      replace_cell $inst $master
      puts [format "  %s to %s, loads at %.1f ps" [get_full_name $inst] $master $worst]
    }
    incr upsized [llength $swaps]
    estimate_parasitics -global_routing
  }
  puts "$upsized tree buffers upsized"
}

# Put a buffer halfway to the slow loads of each tree net whose driver is
# already the largest size, which no upsizing can mend. The new buffer
# takes the next size down.
proc split_clock_nets {aim sizes} {
  set largest [lindex $sizes end]
  set split 0
  foreach output [get_pins -hierarchical */Y] {
    if {![sta::is_clock $output]} continue
    set inst [get_property $output instance]
    if {[get_property $inst ref_name] ne $largest} continue
    set slow {}
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      if {[get_property $load slew_max] > $aim} {
        lappend slow $load
      }
    }
    if {![llength $slow]} continue
    lassign [lrange [[sta::sta_to_db_pin $output] getAvgXY] end-1 end] x0 y0
    set x1 0.0
    set y1 0.0
    foreach load $slow {
      lassign [lrange [[sta::sta_to_db_pin $load] getAvgXY] end-1 end] x y
      set x1 [expr {$x1 + double($x) / [llength $slow]}]
      set y1 [expr {$y1 + double($y) / [llength $slow]}]
    }
    set middle [list [ord::dbu_to_microns [expr {round(($x0 + $x1) / 2)}]] \
      [ord::dbu_to_microns [expr {round(($y0 + $y1) / 2)}]]]
    insert_buffer -buffer_cell [lindex $sizes end-1] -load_pins $slow -location $middle \
      -buffer_name clock_split -net_name clock_split_net
    puts [format "  %s: buffer at %s for %d of its loads" [get_full_name $inst] $middle [llength $slow]]
    incr split
  }
  puts "$split tree nets split"
  if {$split} {
    estimate_parasitics -global_routing
  }
}

# Print the worst slacks and the total negative slack under a label
proc print_slack {label} {
  puts $label
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Fail on any signal net with more than one pin that has no wires
proc check_routed {} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted} {
    fail "$unrouted nets are not routed"
  }
  puts "every signal net is routed"
}

# Fill every gap in the rows, taps kept, join the new supply pins, and write
# the stage with its netlist. The database is written before any
# extraction, which drops the router's patches.
proc finish_layout {stage} {
  filler_placement $::filler_cells
  check_placement -verbose
  global_connect
  check_supplies 1
  save_stage $stage
  write_verilog -remove_cells [concat [list $::tap_master] $::filler_cells] $::env(BUILD_DIR)/$stage.v
}
