# ---------------------------------------------------------------------------
# clock_pin.tcl
# Partition clock pin of an older database, narrowed
# ---------------------------------------------------------------------------

# Partitions floorplanned before the clock pin was made one track wide carry
# a 48 nm pin that reaches 0.25 um past the die. Such a database is given
# the pin that the floorplan now places: one M5 width, on the same centre,
# ending at the die edge.
read_db $::env(DATABASE)
set block   [ord::get_db_block]
set die_top [[$block getDieArea] yMax]
set width   [[[ord::get_db_tech] findLayer M5] getWidth]
foreach bpin [[$block findBTerm clk] getBPins] {
    foreach box [$bpin getBoxes] {
        set layer  [$box getTechLayer]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set length [expr {[$box yMax] - [$box yMin]}]
        puts "clock pin: was [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        odb::dbBox_destroy $box
        set box [odb::dbBox_create $bpin $layer [expr {$centre - $width / 2}] [expr {$die_top - $length}] \
            [expr {$centre + $width / 2}] $die_top]
        puts "clock pin: now [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
write_db $::env(OUTPUT)
