source $::env(FLOW_DIR)/common.tcl
set corner $::env(CORNER)
read_kit $corner
read_db $out_dir/3_place.odb

# PHYSICAL VIEW
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  exit
}

# TIMING VIEW
# The view is written without driving cells, which write_timing_model would count into every
# arc, and without derates, which the core applies to the tile's arcs itself.
foreach command {set_driving_cell set_timing_derate} {
  rename ::sta::$command ::sta::${command}_kept
  proc ::sta::$command {args} {}
}
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $out_dir/${design}_$corner.lib

# The placed tile has no clock tree yet, and the model would take the unbuffered clock net's
# delay (8 to 16 ns) as its insertion delay. The clock-tree-path arcs are dropped, so the core
# sees the tile's registers with an ideal clock, as the tile's own placement timing does.
set view $out_dir/${design}_$corner.lib
set channel [open $view]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set group {}
set depth 0
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*timing\(\) \{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0 && ![regexp {clock_tree_path} [join $group "\n"]]} {
      lappend kept {*}$group
    }
    continue
  }
  lappend kept $line
}
set channel [open $view w]
puts -nonewline $channel [join $kept "\n"]
close $channel

