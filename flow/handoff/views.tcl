# CORNER CAPACITANCE
# The core's view script extracts at nominal for every corner. Here each corner takes
# sign-off's capacitance instead (raised by C_SPREAD at slow, lowered at fast), as the flow's
# own extraction does, so that its SPEF and its view agree with sign-off.
set spread $::env(C_SPREAD)
set ::capacitance_factor [dict get [dict create slow [expr {1 + $spread}] typ 1.0 \
  fast [expr {1 - $spread}]] $::env(CORNER)]
rename extract_parasitics extract_parasitics_nominal
proc extract_parasitics {args} {
  extract_parasitics_nominal {*}$args
  adjust_rc -res_factor 1.0 -cc_factor $::capacitance_factor -gndc_factor $::capacitance_factor
}

source $::env(VIEW_SCRIPT)
foreach command {set_driving_cell set_timing_derate} {
  if {[info procs ::$command] eq "" || [string trim [info body ::$command]] ne ""} {
    utl::error FLW 101 "$::env(VIEW_SCRIPT) left $command in place"
  }
}

# HAND-OFF FILES
file mkdir $::env(HANDOFF)
set view ${design}_$corner
set channel [open $out_dir/$view.lib]
set text [read $channel]
close $channel
set generator "Written by write_timing_model in $::env(VIEW_SCRIPT), run by flow/handoff/views.tcl"
if {![regsub {\n  comment *: "[^"]*";} $text "\n  comment : \"$generator\";" text]} {
  utl::error FLW 100 "$view.lib has no comment line"
}
set channel [open $::env(HANDOFF)/$view.lib w]
puts -nonewline $channel $text
close $channel
file delete $out_dir/$view.lib
if {[file exists $out_dir/$view.spef]} {
  file rename -force $out_dir/$view.spef $::env(HANDOFF)/$view.spef
}
