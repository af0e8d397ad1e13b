source $::env(FLOW_DIR)/common.tcl
set corner $::env(CORNER)
set side $::env(SIDE)

# DESIGN
# The layout side is the routed core with its SPEF. The view side is a wrapper with the same
# ports around one instance of the core's timing view, with no wire between them.
if {$side eq "layout"} {
  read_kit $corner
  read_db $::env(DATABASE)
  read_spef $::env(SPEF)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CORE_LEF)
  read_liberty $::env(LIB_[string toupper $corner])
  read_liberty $::env(LIBERTY)
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    utl::error FLW 110 "$::env(CORE_LEF) has no $design"
  }
  set widths {}
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set bit -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    dict set directions $name [string tolower [$mterm getIoType]]
    set width [expr {[dict exists $widths $name] ? [dict get $widths $name] : 0}]
    dict set widths $name [expr {max($bit + 1, $width)}]
  }
  set wrapper $out_dir/${design}_wrapper_$corner.v
  set channel [open $wrapper w]
  puts $channel "// Written by checks/view_timing.tcl from [file tail $::env(CORE_LEF)]"
  puts $channel "module ${design}_wrapper ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    set width [dict get $widths $name]
    puts $channel "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
  }
  set connections [lmap name [dict keys $directions] {string cat ".$name" "($name)"}]
  puts $channel "  $design u_core ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${design}_wrapper
}

# CONSTRAINTS
# Both sides read the core's functional constraints with ideal clocks, so that every port
# budget counts from the clock edge at the port, and propagate the clocks afterwards. Driving
# cells and derates are held back and applied in passes. The view is written without either,
# so it is judged with drivers on the data inputs only. The clock ports' drivers and the
# derates follow in passes that are shown. The constraints are read at global level, so the
# global commands are the ones replaced.
set ::held_back {}
foreach command {set_driving_cell set_timing_derate} {
  rename ::$command ""
  proc ::$command {args} "lappend ::held_back \[list $command {*}\$args\]"
}
set ::clock_tree_built 0
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set clock_names {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_names [get_full_name $source]
  }
}
foreach command {set_driving_cell set_timing_derate} {
  if {[lsearch -exact -index 0 $::held_back $command] < 0} {
    utl::error FLW 111 "[file tail $::env(SDC)] has no $command, or it was not held back"
  }
}

proc apply_held_back {command ports} {
  foreach call $::held_back {
    set arguments [lassign $call name]
    if {$name ne $command} {
      continue
    }
    if {$command eq "set_driving_cell"} {
      set targets [lmap port [lindex $arguments end] {
        if {[get_full_name $port] ni $ports} continue
        set port
      }]
      if {[llength $targets]} {
        ::sta::set_driving_cell {*}[lrange $arguments 0 end-1] $targets
      }
    } else {
      ::sta::$command {*}$arguments
    }
  }
}

# PORT PATHS
# The worst slack of each port, from an input to every endpoint that it reaches or from
# every startpoint to an output.
proc port_slack {port direction check} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $option $port -path_delay $check -group_path_count 1 \
    -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set inputs [lmap port [all_inputs] {get_full_name $port}]
set data_inputs [lmap name $inputs {
  if {$name in $clock_names} continue
  set name
}]
set groups {smp_* bo_* ahb_*}
set lines [list "# Written by checks/view_timing.tcl, $side side, $corner corner"]
foreach pass {ideal driven ocv} {
  switch $pass {
    ideal {apply_held_back set_driving_cell $data_inputs}
    driven {apply_held_back set_driving_cell $clock_names}
    ocv {apply_held_back set_timing_derate {}}
  }
  foreach group $groups {
    set ports [lmap port [get_ports $group] {list [get_full_name $port] $port}]
    foreach entry [lsort -dictionary -index 0 $ports] {
      lassign $entry name port
      set direction [get_property $port direction]
      foreach check {max min} {
        set slack [port_slack $port $direction $check]
        lappend lines [list $pass $group $name $direction $check \
          [expr {$slack eq "" ? "none" : [format %.4f $slack]}]]
      }
    }
  }
}
set channel [open $::env(RESULT) w]
puts $channel [join $lines \n]
close $channel
