# Cells, hold buffers and clock arrival of one database

proc fail {message} {
  puts "RECOVERY FAIL: $message"
  exit 1
}

# Check the inputs
foreach name {RECOVERY_DB RECOVERY_PREFIX LAYOUT_THREADS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "cannot run, $name is not set"
  }
}
set timed [expr {[info exists ::env(RECOVERY_CORNER)] && $::env(RECOVERY_CORNER) ne ""}]
set inputs [list $::env(RECOVERY_DB)]
if {$timed} {
  lappend inputs $::env(SPEF) $::env(SDC) {*}$::env(LIB_FILES)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot run, no $file"
  }
}
set_thread_count $::env(LAYOUT_THREADS)
set prefix $::env(RECOVERY_PREFIX)

# Registers of the insert-and-release loop: the head_ready bits, the valid
# bitmap, the expected numbers and the round-robin pointer of the arbiter
set loop_pattern {^u_release\.(head_ready|slot_valid|expected|u_arbiter\.after_last)}
set register_pattern {^(DFF|SDF|DHL|DLL|ASYNC)}
set buffer_pattern {^(BUF|INV|HB|CKINV)}
set hold_pattern {^hold(_eco)?[0-9]+$}

# Read the database, and for timing the libraries, parasitics and constraints
if {$timed} {
  suppress_message STA 1212
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(RECOVERY_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(RECOVERY_DB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]
puts "read $::env(RECOVERY_DB)"

proc plain {name} {
  return [string map {\\ ""} $name]
}

# Sort an instance into one kind, by its master and the net it drives
proc kind {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[string match FILLER* $cell]} {
    return filler
  }
  if {[string match TAPCELL* $cell]} {
    return tap
  }
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* $cell]} {
    return clock_gate
  }
  if {[regexp $::register_pattern $cell]} {
    return register
  }
  if {[regexp $::hold_pattern [$inst getName]]} {
    return hold_buffer
  }
  if {[regexp $::buffer_pattern $cell]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        return clock_buffer
      }
    }
  }
  return logic
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# List every instance but the fillers
if {!$timed} {
  set out [open $prefix.cells.tsv w]
  puts $out "instance\tcell\tarea_um2\tkind"
  set fillers 0
  foreach inst [$block getInsts] {
    set kind [kind $inst]
    if {$kind eq "filler"} {
      incr fillers
      continue
    }
    puts $out [format "%s\t%s\t%.5f\t%s" [plain [$inst getName]] [[$inst getMaster] getName] [area $inst] $kind]
  }
  puts $out "# fillers\t$fillers"
  close $out
  puts "wrote $prefix.cells.tsv"
  puts "RECOVERY DONE"
  exit 0
}

# Time the final layout as sign-off does, on its parasitics
set corner $::env(RECOVERY_CORNER)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "timing at $corner with $::env(SDC)"

proc hold_slack {iterm} {
  set slack [get_property [sta::db_to_sta_pin $iterm] slack_min]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

# Class of a timing endpoint
proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set cell [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp $::register_pattern $cell]} {
    if {$pin eq "SI"} {
      return scan
    }
    if {$pin eq "D"} {
      return [expr {[regexp $::loop_pattern [plain [$inst getName]]] ? "loop" : "functional"}]
    }
  }
  return other
}

# Class of an endpoint given by name, a port or a cell pin
proc named_class {name} {
  set split [string last / $name]
  if {$split < 0} {
    return other
  }
  set inst [$::block findInst [string range $name 0 $split-1]]
  if {$inst eq "NULL"} {
    return other
  }
  set iterm [$inst findITerm [string range $name $split+1 end]]
  if {$iterm eq "NULL"} {
    return other
  }
  return [endpoint_class $iterm]
}

# Follow a hold buffer's output to the endpoints that it reaches, through
# any logic, and keep the one whose hold slack is that of the buffer's
# output. The search stops after a few hundred cells, because a buffer
# ahead of wide logic would otherwise reach much of the design.
proc binding_endpoint {buffer through} {
  set nets {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
      set output $iterm
    }
  }
  set seen [dict create]
  set best ""
  set best_slack ""
  set best_class ""
  set reached [dict create]
  for {set at 0} {$at < [llength $nets] && [dict size $seen] < 400} {incr at} {
    set net [lindex $nets $at]
    set found {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} continue
      set slack [get_property [get_ports [$bterm getName]] slack_min]
      if {$slack ne "" && $slack ne "INF"} {
        lappend found [plain [$bterm getName]] $slack other
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      set cell [$master getName]
      if {[$master isBlock] || [string match ICG* $cell] || [regexp $::register_pattern $cell]} {
        set slack [hold_slack $iterm]
        if {$slack ne ""} {
          lappend found [plain "[$inst getName]/[[$iterm getMTerm] getName]"] $slack [endpoint_class $iterm]
        }
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
        }
      }
    }
    foreach {name slack class} $found {
      dict set reached $class 1
      if {$best eq "" || abs($slack - $through) < abs($best_slack - $through)} {
        set best $name
        set best_slack $slack
        set best_class $class
      }
    }
  }

  # Where no endpoint found holds the buffer's slack, ask the timer for the
  # worst hold path through the buffer
  if {$through ne "" && ($best eq "" || abs($best_slack - $through) > 0.05)} {
    set paths [find_timing_paths -path_delay min -through [sta::db_to_sta_pin $output] \
      -group_path_count 1 -endpoint_path_count 1]
    foreach path $paths {
      set best [plain [get_full_name [get_property $path endpoint]]]
      set best_slack [get_property $path slack]
      set best_class [named_class $best]
      dict set reached $best_class 1
      incr ::searched
    }
  }
  return [list $best $best_slack $best_class [join [lsort [dict keys $reached]] ,]]
}

# Hold slack through each hold buffer and its binding endpoint
set out [open $prefix.hold_$corner.tsv w]
puts $out "buffer\tcell\tslack_through\tendpoint\tendpoint_slack\tclass\treached"
set count 0
set searched 0
foreach inst [$block getInsts] {
  if {![regexp $hold_pattern [$inst getName]]} continue
  set through ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set through [hold_slack $iterm]
    }
  }
  lassign [binding_endpoint $inst $through] endpoint slack class reached
  puts $out [join [list [plain [$inst getName]] [[$inst getMaster] getName] $through $endpoint $slack $class $reached] \t]
  incr count
}
close $out
puts "$count hold buffers traced at $corner, $searched of them by a path search"

# Clock arrival at every register and macro clock pin
if {[info exists ::env(RECOVERY_ARRIVALS)] && $::env(RECOVERY_ARRIVALS)} {
  set out [open $prefix.arrival_$corner.tsv w]
  puts $out "instance\tcell\tkind\tclock\tarrival"
  foreach inst [$block getInsts] {
    set kind [kind $inst]
    if {$kind ni {register macro}} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {CLK clk}} continue
      set pin [sta::db_to_sta_pin $iterm]
      set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
      set arrival [get_property $pin arrival_max_rise]
      puts $out [join [list [plain [$inst getName]] [[$inst getMaster] getName] $kind [join $clocks ,] $arrival] \t]
    }
  }
  close $out
  puts "wrote $prefix.arrival_$corner.tsv"
}
puts "RECOVERY DONE"
