# B0 repair of a routed A0 database

source flow/common.tcl
set level $::env(ECO_LEVEL)
source flow/${level}_settings.tcl
source flow/${level}_route_settings.tcl
source flow/eco_settings.tcl
source flow/spare_settings.tcl
set round $::env(ECO_ROUND)

# Load A0's final database at both corners
define_corners ss ff
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FF_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

# Extract the routed wires and read the constraints behind them, so that
# the port budgets count from the mean clock arrival on those wires. Nets
# that the repair changes fall back to estimates from the placement.
proc read_wires {spef} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}
set spef $::env(BUILD_DIR)/12_eco_${round}_start.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_wires $spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers
estimate_parasitics -placement
read_wires $spef

# Record every placed cell, fillers apart
proc cell_records {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::filler_cells} continue
    dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set a0_file $::env(BUILD_DIR)/a0_cells.txt
if {$round == 1} {
  set file [open $a0_file w]
  puts $file [cell_records]
  close $file
}
set file [open $a0_file]
set start_cells [read $file]
close $file
set round_cells [cell_records]

# Count A0's cells as its reports do, and derive the cap
set counted 0
dict for {name record} $start_cells {
  set master [lindex $record 0]
  if {$master eq $tap_master || [[[ord::get_db] findMaster $master] isBlock]} continue
  incr counted
}
set change_cap [expr {int($change_share * $counted)}]
puts "A0 has $counted cells, so at most $change_cap may change"

# Report the worst slack of the loop and of the whole level
proc report_eco_slack {label} {
  puts [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $label [sta::worst_slack -max] [sta::worst_slack -min]]
  if {[llength $::loop_endpoints]} {
    set loop [get_pins -quiet -of_objects [get_cells $::loop_endpoints] -filter "direction == input"]
    set worst [tcl::mathfunc::min {*}[lmap pin $loop {
      set slack [get_property $pin slack_max]
      expr {$slack eq "INF" ? 1e9 : $slack}
    }]]
    puts [format "%s: loop setup slack %.1f ps over %d register pins" $label $worst [llength $loop]]
  }
}

# Find each data net whose worst pin slew passes a target
proc slow_nets {target} {
  set slow {}
  set pins [lmap pin [get_pins -hierarchical *] {expr {[sta::is_clock $pin] ? [continue] : $pin}}]
  foreach pin [concat $pins [all_outputs]] {
    set slew [get_property $pin slew_max]
    if {$slew eq "INF" || $slew <= $target} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {![dict exists $slow $name] || [dict get $slow $name] < $slew} {
      dict set slow $name $slew
    }
  }
  return $slow
}

proc net_slew {name} {
  set net [get_nets $name]
  set worst 0.0
  foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "INF"} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc dont_use {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[$master getWidth] * [$master getHeight]}]
}

# List the stronger cells of the same function and threshold, smallest first
proc larger_sizes {name} {
  if {![regexp {^(.+?)x([p0-9]+f?)_ASAP7_75t_(SL|L|R)$} $name -> function drive vt]} {
    return {}
  }
  set area [master_area $name]
  set sizes {}
  foreach cell [lsort -unique [lmap cell [get_lib_cells */${function}x*_ASAP7_75t_$vt] {get_name $cell}]] {
    if {![regexp "^${function}x\[p0-9\]+f?_ASAP7_75t_$vt\$" $cell] || [dont_use $cell]} continue
    if {[master_area $cell] > $area} {
      lappend sizes [list $cell [master_area $cell]]
    }
  }
  return [lmap size [lsort -integer -index 1 $sizes] {lindex $size 0}]
}

# Hold every dont_touch cell, spare and revision tie cell as it is. The
# final stage of the top frees the dont_touch cells for this repair, so
# the spares and revision ties are also found by name.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isDoNotTouch] || [string first $spare_prefix $name] == 0 || [regexp $revision_tie_pattern $name]} {
    dict set held $name 1
  }
}
puts "[dict size $held] dont_touch, spare and revision tie cells held"

proc held_pin {pin} {
  set inst [get_property $pin instance]
  return [expr {$inst ne "" && [dict exists $::held [[sta::sta_to_db_inst $inst] getName]]}]
}

# A net is held where it is dont_touch or any of its pins is on a held cell
proc held_net {name} {
  set net [get_nets $name]
  if {[[sta::sta_to_db_net $net] isDoNotTouch]} {
    return 1
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[held_pin $pin]} {
      return 1
    }
  }
  return 0
}

report_eco_slack "round $round, start on B0's constraints"
set slow [slow_nets $slew_target]
puts "[dict size $slow] data nets over $slew_target ps"

# Stronger driver or repeater
# A net over the target first gets a stronger driver, up to a few sizes.
# Where that is not enough, or an earlier round resized the driver, the
# driver keeps its size and a repeater halfway to the loads over the target
# takes them, which shortens the wire that sets the slew.
proc pin_location {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    set location [[[ord::get_db_block] findBTerm $name] getFirstPinLocation]
  } else {
    set location [[sta::sta_to_db_pin $pin] getAvgXY]
  }
  return [lrange $location end-1 end]
}

proc add_repeater {name} {
  set net [get_nets $name]
  set sources [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
    [get_ports -quiet -of_objects $net -filter "direction == input"]]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $sources] != 1 || [llength $loads] == 0} {
    return ""
  }
  set far {}
  foreach load $loads {
    if {[get_property $load slew_max] > $::slew_target} {
      lappend far $load
    }
  }
  if {[llength $far] == 0} {
    set far $loads
  }
  lassign [pin_location [lindex $sources 0]] x0 y0
  set x1 0.0
  set y1 0.0
  foreach load $far {
    lassign [pin_location $load] x y
    set x1 [expr {$x1 + double($x) / [llength $far]}]
    set y1 [expr {$y1 + double($y) / [llength $far]}]
  }
  set middle [list [ord::dbu_to_microns [expr {round(($x0 + $x1) / 2)}]] \
    [ord::dbu_to_microns [expr {round(($y0 + $y1) / 2)}]]]
  set repeater [insert_buffer -buffer_cell $::repeater_cell -load_pins $far -location $middle \
    -buffer_name slew_eco -net_name slew_eco_net]
  puts [format "slew %-40s repeater at %s for %d of %d loads" $name $middle [llength $far] [llength $loads]]
  return [[sta::sta_to_db_inst $repeater] getName]
}

set resized {}
set repeaters {}
set unfixed {}
set handled {}
for {set pass 1} {$pass <= $slew_passes} {incr pass} {
  if {$pass > 1} {
    set slow [slow_nets $slew_target]
  }
  set count 0
  dict for {name slew} $slow {
    if {[dict exists $handled $name]} continue
    dict set handled $name 1
    incr count
    if {[held_net $name]} {
      puts [format "slew %-40s %6.1f ps, on a held cell, left as it is" $name $slew]
      lappend unfixed $name
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    set inst [expr {[llength $driver] == 1 ? [get_property $driver instance] : ""}]
    if {$inst ne ""} {
      set master [[sta::sta_to_db_inst $inst] getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        set inst ""
      }
    }
    set kind "a port, block or register"
    if {$inst ne ""} {
      set db_name [[sta::sta_to_db_inst $inst] getName]
      if {[dict exists $start_cells $db_name] && [lindex [dict get $start_cells $db_name] 0] ne [get_property $inst ref_name]} {
        set kind "a driver resized in an earlier round"
        set inst ""
      } elseif {$round == $last_round} {
        set kind "a driver in the last round"
        set inst ""
      }
    }
    if {$inst ne ""} {
      set original [get_property $inst ref_name]
      set kind $original
      set steps 0
      foreach size [larger_sizes $original] {
        if {$steps == $slew_resize_steps} break
        replace_cell $inst $size
        incr steps
        if {[net_slew $name] <= $slew_target} break
      }
      if {$steps && [net_slew $name] <= $slew_target} {
        dict set resized [[sta::sta_to_db_inst $inst] getName] 1
        puts [format "slew %-40s %6.1f -> %6.1f ps, %s resized to %s" $name $slew [net_slew $name] \
          $original [get_property $inst ref_name]]
        continue
      }
      replace_cell $inst $original
    }
    set repeater [add_repeater $name]
    if {$repeater eq ""} {
      puts [format "slew %-40s %6.1f ps, driven by %s, left as it is" $name $slew $kind]
      lappend unfixed $name
    } else {
      lappend repeaters $repeater
    }
  }
  puts "slew pass $pass: $count nets"
  if {$count == 0} break
}
puts "[dict size $resized] drivers resized, [llength $repeaters] repeaters added, [llength $unfixed] nets left"
report_eco_slack "after the slew repair"

# Delay a short path where its pins have the most setup slack, so that no
# pin that a setup-critical path also uses is slowed
proc delay_short_branch {endpoint from_ports} {
  set target [expr {[string first / $endpoint] < 0 ? [get_ports $endpoint] : [get_pins $endpoint]}]
  if {$from_ports} {
    set path_end [lindex [find_timing_paths -path_delay min -from [all_inputs] -to $target -group_path_count 1] 0]
  } else {
    set path_end [lindex [find_timing_paths -path_delay min -to $target -group_path_count 1] 0]
  }
  set best ""
  set best_setup -1e9
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {[string first / $name] < 0 || [get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
    if {[held_pin $pin] || [held_net [get_full_name [get_nets -of_objects $pin]]]} continue
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup > $best_setup} {
      set best $pin
      set best_setup $setup
    }
  }
  if {$best eq "" || $best_setup < $::hold_setup_keep} {
    puts [format "hold %s: best pin has %.1f ps of setup slack, left as it is" $endpoint $best_setup]
    return ""
  }
  set buffer [insert_buffer -buffer_cell $::hold_cell -load_pins [list $best] \
    -buffer_name hold_eco -net_name hold_eco_net]
  puts [format "hold %s: delay in front of %s (%.1f ps of setup slack)" $endpoint [get_full_name $best] $best_setup]
  return [[sta::sta_to_db_inst $buffer] getName]
}

# Endpoints under the hold target, then those that paths from the input
# ports reach under the ports' target: {endpoint slack from_ports ...}
proc hold_endpoints {target port_target} {
  set ends {}
  set seen {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $target -sort_by_slack] {
    set name [get_full_name [get_property $path_end endpoint]]
    dict set seen $name 1
    lappend ends $name [get_property $path_end slack] 0
  }
  if {$port_target > $target} {
    foreach path_end [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $port_target -sort_by_slack] {
      set name [get_full_name [get_property $path_end endpoint]]
      if {[dict exists $seen $name]} continue
      lappend ends $name [get_property $path_end slack] 1
    }
  }
  return $ends
}

# Repair hold on every endpoint under the target, a delay at a time
set hold_buffers {}
set tries {}
while 1 {
  set ends [hold_endpoints $hold_target $port_hold_target]
  set progress 0
  foreach {endpoint slack from_ports} $ends {
    if {[dict exists $tries $endpoint] && [dict get $tries $endpoint] >= $hold_cells_per_endpoint} continue
    dict incr tries $endpoint
    puts [format "hold %s at %.1f ps%s" $endpoint $slack [expr {$from_ports ? " from the ports" : ""}]]
    set buffer [delay_short_branch $endpoint $from_ports]
    if {$buffer ne ""} {
      lappend hold_buffers $buffer
      set progress 1
    } else {
      dict set tries $endpoint $hold_cells_per_endpoint
    }
  }
  if {!$progress} break
}
set left [hold_endpoints $hold_target $port_hold_target]
puts "[expr {[llength $left] / 3}] endpoints stay under $hold_target ps of hold slack, or $port_hold_target ps from the ports"
report_eco_slack "after the hold repair"

# Take the fillers out, and keep them so that those clear of the changes
# can go back where they were
set fillers [open $::env(BUILD_DIR)/12_eco_${round}_fillers.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $filler_cells} {
    puts $fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
  }
}
close $fillers
remove_fillers
global_route -start_incremental

# Legalize only the new and resized cells, every other cell locked
set changed [concat [dict keys $resized] $repeaters $hold_buffers]
set status {}
set movable {}
foreach name $changed {
  dict set movable $name 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $movable $name]} {
    $inst setPlacementStatus PLACED
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    dict set status $name PLACED
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name placed} $status {
  [$block findInst $name] setPlacementStatus $placed
}
check_placement -verbose

# Count what changed against A0
set end_cells [cell_records]
set added {}
set resized_cells {}
set moved {}
dict for {name record} $end_cells {
  if {![dict exists $start_cells $name]} {
    lappend added $name
    continue
  }
  set before [dict get $start_cells $name]
  if {[lindex $before 0] ne [lindex $record 0]} {
    lappend resized_cells $name
  }
  if {[lrange $before 1 2] ne [lrange $record 1 2]} {
    lappend moved $name
  }
}
set removed {}
foreach name [dict keys $start_cells] {
  if {![dict exists $end_cells $name]} {
    lappend removed $name
  }
}
set total [expr {[llength $added] + [llength $resized_cells] + [llength $moved]}]
set out [open $reports/12_eco_${round}_changes.rpt w]
puts $out "cells_a0 $counted"
puts $out "change_cap $change_cap"
puts $out "cells_added [llength $added]"
puts $out "hold_buffers_added [llength [lsearch -all -inline $added hold_eco*]]"
puts $out "repeaters_added [llength [lsearch -all -inline $added slew_eco*]]"
puts $out "cells_resized [llength $resized_cells]"
puts $out "cells_moved [llength $moved]"
puts $out "cells_removed [llength $removed]"
puts $out "cells_changed $total"
foreach name $added {
  puts $out "added $name [lindex [dict get $end_cells $name] 0]"
}
foreach name $resized_cells {
  puts $out "resized $name [lindex [dict get $start_cells $name] 0] [lindex [dict get $end_cells $name] 0]"
}
foreach name $moved {
  puts $out "moved $name [lrange [dict get $start_cells $name] 1 2] [lrange [dict get $end_cells $name] 1 2]"
}
close $out
puts "changed $total cells: [llength $added] added, [llength $resized_cells] resized, [llength $moved] moved, cap $change_cap"
if {$total > $change_cap} {
  fail "$total changed cells pass the cap of $change_cap"
}
if {[llength $removed]} {
  fail "cells were removed: [lrange $removed 0 9]"
}
set touched_held [lmap name [concat $resized_cells $moved] {expr {[dict exists $held $name] ? $name : [continue]}}]
if {[llength $touched_held]} {
  fail "held cells were resized or moved: [lrange $touched_held 0 9]"
}

# Route again every net whose pins changed or moved in this round
set touched {}
dict for {name record} $end_cells {
  if {[dict exists $round_cells $name] && [dict get $round_cells $name] eq $record} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/12_eco_${round}_congestion.rpt
global_connect
check_supplies 1

save_stage 12_eco_$round
write_guides $::env(BUILD_DIR)/12_eco_$round.guide
