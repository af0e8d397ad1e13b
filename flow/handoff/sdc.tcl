source $::env(FLOW_DIR)/common.tcl
read_kit slow
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# The constraints name their port budgets from the registers' mean clock arrival, through a
# procedure of the sign-off installation. Written out after reading, they name the reference
# register that it chose at the slow corner and need nothing else.
set ::clock_tree_built 1
read_constraints $::env(SDC)
file mkdir $::env(HANDOFF)
set file $::env(HANDOFF)/${design}_$::env(MODE).sdc
write_sdc -no_timestamp $file
set channel [open $file]
set text [read $channel]
close $channel
set channel [open $file w]
puts $channel "# Written by flow/handoff/sdc.tcl from [file tail $::env(SDC)] on [file tail $::env(DATABASE)]"
puts $channel "# The reason for each exception is given in [file tail $::env(SDC)]."
puts -nonewline $channel $text
close $channel
