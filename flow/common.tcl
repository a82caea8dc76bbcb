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
