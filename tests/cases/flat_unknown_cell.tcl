# ---------------------------------------------------------------------------
# flat_unknown_cell.tcl
# Bad flat run: a partition cell that no Liberty holds
# ---------------------------------------------------------------------------

set expected_failure link

# The first kit cell with connections in the partition netlist is renamed
# in a copy. Taps and fill have none, and would link as physical cells.
set channel [open $partition_netlist]
set text [read $channel]
close $channel
set bad_netlist $out/unknown_cell.v
if {![regsub {\m\w+_ASAP7_75t_(R|L|SL)(\s+\S+\s+\(\s*\.)} $text {UNKNOWNx1_ASAP7_75t_\1\2} text]} { error "no kit cell to rename" }
set channel [open $bad_netlist w]
puts -nonewline $channel $text
close $channel
set partition_netlist $bad_netlist
