# ---------------------------------------------------------------------------
# outline.tcl
# ozieri_tl outline from the partition row
# ---------------------------------------------------------------------------

# Instances of one master, in name order
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getMaster] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    set ordered {}
    foreach pair [lsort -dictionary -index 0 $found] { lappend ordered [lindex $pair 1] }
    return $ordered
}

set db         [ord::get_db]
set tech       [$db getTech]
set partition  [$db findMaster [lindex $hardened_blocks 0]]
set bank       [$db findMaster [lindex $macro_cells 0]]
set part_w     [expr {double([$partition getWidth]) / $dbu}]
set part_h     [expr {double([$partition getHeight]) / $dbu}]
set bank_w     [expr {double([$bank getWidth]) / $dbu}]
set bank_h     [expr {double([$bank getHeight]) / $dbu}]

# ---- partition row --------------------------------------------------------
# Four partitions west to east, channels of at most partition_channel.
set partition_x {}
set x [expr {ceil($core_x / $partition_step) * $partition_step}]
foreach inst [instances_of $partition] {
    lappend partition_x $x
    set x [expr {floor(($x + $part_w + $partition_channel) / $partition_step) * $partition_step}]
}
set row_end [expr {[lindex $partition_x end] + $part_w}]

# The port buffer strip lies under the row, clear of the partitions' halo.
set halo_rows   [expr {int(ceil($macro_halo / $row_h))}]
set partition_y [expr {$core_y + ($port_strip_rows + $halo_rows) * $row_h}]

# ---- north strip ----------------------------------------------------------
# Count the partition's north-edge signal pins, which all run to the middle.
set north_pins 0
foreach mterm [$partition getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[[$mterm getBBox] yMax] >= [$partition getHeight]} { incr north_pins }
}
set tracks_per_um 0.0
foreach name $north_layers {
    set tracks_per_um [expr {$tracks_per_um + double($dbu) / [[$tech findLayer $name] getPitch]}]
}
set routed_h [expr {2 * $north_pins / ($tracks_per_um * $north_track_share)}]
set north_h  [expr {max($routed_h, $bank_h + 2 * $macro_halo)}]
set north_y  [expr {$partition_y + $part_h + $halo_rows * $row_h}]

# ---- core -----------------------------------------------------------------
set core_w [expr {ceil(($row_end + [lindex $partition_x 0] - 2 * $core_x) / $site_w) * $site_w}]
set core_h [expr {ceil(($north_y + $north_h - $core_y) / $row_h) * $row_h}]

puts [format "outline: partition %.3f x %.3f um at x %s, y %.3f" $part_w $part_h \
    [lmap x $partition_x {format %.3f $x}] $partition_y]
puts [format "outline: %d north pins a partition, %.1f tracks/um, north strip %.1f um (routing %.1f)" \
    $north_pins $tracks_per_um $north_h $routed_h]
