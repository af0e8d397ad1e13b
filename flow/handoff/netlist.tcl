source $::env(FLOW_DIR)/common.tcl
read_kit slow
read_db $::env(DATABASE)

# Fill cells hold no devices, so neither netlist lists them. Decap and antenna cells stay.
set fills {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER" && [string match *_fill_* [$master getName]]} {
      lappend fills [$master getName]
    }
  }
}
puts "fill cells left out: $fills"

proc write_netlist {file generator args} {
  write_verilog {*}$args -remove_cells $::fills $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts $channel "// $generator"
  puts -nonewline $channel $text
  close $channel
}

file mkdir $::env(HANDOFF)
set source [file tail $::env(DATABASE)]
write_netlist $::env(HANDOFF)/$design.v "Written by flow/handoff/netlist.tcl from $source"
write_netlist $::env(HANDOFF)/${design}_power.v \
  "Written by flow/handoff/netlist.tcl from $source, with supply connections for LVS" \
  -include_pwr_gnd
