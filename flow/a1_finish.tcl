# A1 final database and its checks against A0

source flow/common.tcl
source flow/report.tcl
source flow/top_settings.tcl
source flow/top_route_settings.tcl
source flow/a1_settings.tcl

# Read the spliced DEF as the final database
read_libraries
read_def $::env(BUILD_DIR)/13_route.def
set block [ord::get_db_block]

# Give the layers the wire values that A0's database holds, in the units
# of the libraries, since the kit's LEF has no resistance and the final
# report's extraction would otherwise guess it from the layers' sizes
source $::env(PLATFORM_DIR)/setRC.tcl
check_routed
check_supplies 1
save_stage 14_final
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $::env(BUILD_DIR)/14_final.v

# Check the whole layout against the router's rules, into the report that
# the final timing reports count
set drc $::env(BUILD_DIR)/reports/route_drc.rpt
drt::check_drc -output_file $drc
set violations [count_router_violations $drc]
if {$violations} {
  fail "$violations router violations in the final layout"
}
puts "no router violations in the final layout"

set touched {}
set file [open $::env(BUILD_DIR)/a1_nets.txt]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    dict set touched [lindex $line 0] 1
  }
}
close $file

# Split a DEF into its sections, and the NETS section into its entries:
# section name to text, and net:NAME to text
proc def_parts {path} {
  set file [open $path]
  set parts {}
  set section header
  set name ""
  while {[gets $file line] >= 0} {
    if {$section eq "header" || [string match "END $section*" $line]} {
      if {[regexp {^([A-Z]+) .*;\s*$} $line -> next] && $next ni {VERSION DIVIDERCHAR BUSBITCHARS DESIGN UNITS DIEAREA ROW TRACKS GCELLGRID}} {
        set section $next
        dict append parts count:$section "$line\n"
        continue
      }
      if {[string match "END $section*" $line]} {
        set section header
        continue
      }
    }
    if {$section eq "NETS"} {
      if {[regexp {^\s+- (\S+)} $line -> next]} {
        set name $next
      }
      dict append parts net:$name "$line\n"
    } else {
      dict append parts $section "$line\n"
    }
  }
  close $file
  return $parts
}

set a0 [def_parts $::env(A1_START_DEF)]
set a1 [def_parts $::env(BUILD_DIR)/14_final.def]

# A database read from DEF marks the supply pins special, which A0's
# database, built from the netlist, does not. The pins' shapes and nets
# are the same, so the mark is left out of the comparison.
dict set a1 PINS [string map {" + SPECIAL + " " + "} [dict get $a1 PINS]]

# Compare every part but the touched nets and the net count
set report [open $::env(BUILD_DIR)/reports/14_final_changes.rpt w]
set faults 0
foreach key [lsort -unique [concat [dict keys $a0] [dict keys $a1]]] {
  if {$key eq "count:NETS"} continue
  if {[string match net:* $key] && [dict exists $touched [string range $key 4 end]]} continue
  set before [expr {[dict exists $a0 $key] ? [dict get $a0 $key] : ""}]
  set after [expr {[dict exists $a1 $key] ? [dict get $a1 $key] : ""}]
  if {$before ne $after} {
    puts $report "changed $key"
    incr faults
  }
}

# Count the components that differ, for the record
set components_a0 [split [string trim [dict get $a0 COMPONENTS]] "\n"]
set components_a1 [split [string trim [dict get $a1 COMPONENTS]] "\n"]
puts $report "components_a0 [llength $components_a0]"
puts $report "components_a1 [llength $components_a1]"

# Check that the held layers' shapes of every touched net are the same as
# in A0: its old wires there are kept, and its new ones lie below. A via
# counts on its cut layer. The statements are compared as written, so a
# held wire that the router split in two would count as changed.
proc held_statements {text held} {
  set kept {}
  foreach statement [regexp -all -inline {(?:ROUTED|NEW)\s+[^\n]*} $text] {
    set tokens [regexp -all -inline {\([^)]*\)|[^\s()]+} $statement]
    set layers {}
    set points 0
    set patch 0
    foreach token [lrange $tokens 2 end] {
      if {[string index $token 0] eq "("} {
        incr points
      } elseif {$token eq "RECT"} {
        set patch 1
      } elseif {$token ni {MASK TAPER VIRTUAL ;} && ![string is integer $token]} {
        lappend layers {*}[cut_layers $token]
      }
    }
    if {$points >= 2 || $patch} {
      lappend layers [lindex $tokens 1]
    }
    foreach layer $layers {
      if {$layer in $held} {
        lappend kept [string trimright [join [lrange $tokens 1 end]] " ;"]
        break
      }
    }
  }
  return [lsort $kept]
}

proc cut_layers {name} {
  set via [[[ord::get_db] getTech] findVia $name]
  if {$via eq "NULL"} {
    set via [[ord::get_db_block] findVia $name]
  }
  if {$via eq "NULL"} {
    fail "no via $name"
  }
  set layers {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

set rerouted 0
set length 0.0
foreach name [lsort [dict keys $touched]] {
  incr rerouted
  set before [expr {[dict exists $a0 net:$name] ? [held_statements [dict get $a0 net:$name] $a1_held_layers] : {}}]
  set after [held_statements [dict get $a1 net:$name] $a1_held_layers]
  puts $report "touched $name held_statements [llength $before] [llength $after]"
  if {$before ne $after} {
    puts $report "held_layer $name changed: [llength $before] statements in A0, [llength $after] in A1"
    incr faults
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    set length [expr {$length + [ord::dbu_to_microns [[$net getWire] getLength]]}]
  }
}
puts $report "nets_rerouted $rerouted"
puts $report [format "rerouted_length_um %.1f" $length]
puts $report "faults $faults"
close $report
puts [exec grep -v {^touched } $::env(BUILD_DIR)/reports/14_final_changes.rpt]
if {$faults} {
  fail "$faults differences from A0 outside the touched nets' wires on the patch's layers"
}
puts "every cell, pin, grid shape and held net equals A0's, $rerouted nets rerouted"
