# ---------------------------------------------------------------------------
# grid.tcl
# ozieri_tl partition drops, bump straps and bump list
# ---------------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set die_w  [expr {double([$die xMax]) / $dbu}]
set die_h  [expr {double([$die yMax]) / $dbu}]
set core_x [expr {double([$core xMin]) / $dbu}]

# ---- bump columns ---------------------------------------------------------
# Bumps stand on a square grid of bump_pitch from half a pitch inside the
# die's lower left corner, VDD and VSS in alternate columns. One M9 strap
# runs under every column, on the rail of its bumps.
set first    [expr {$bump_pitch / 2}]
set offset   [expr {$first - $core_x}]
add_pdn_stripe -grid core -layer M9 -width $bump_strap_width \
    -spacing [expr {$bump_pitch - $bump_strap_width}] -pitch [expr {2 * $bump_pitch}] \
    -offset $offset -starts_with POWER -extend_to_boundary

# ---- connections above M6 -------------------------------------------------
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ---- partitions -----------------------------------------------------------
# The M7 straps of the core grid cross every M6 supply pin of a partition
# and drop onto it. No top strap below M7 enters a partition.
# The halo's lower and upper edges fell on the rows' rails below and above
# the partitions (4.32 and 270.54 um), and the core grid's M5 straps ended
# half a micron short of them, so those M2 rails had no vias: the VSS rail
# at 270.54 um reached the grid only between the partitions, with 50.8 mV
# (8.07%) of drop at its east end in the shift workload (top run 18). The
# halo's lower and upper edges stand half a row closer to the partitions,
# in the middle of a row, so that the straps reach those rails.
set half_row 0.135
define_pdn_grid -name partitions -macro -cells $hardened_blocks -voltage_domains CORE \
    -halo [list $macro_halo [expr {$macro_halo - $half_row}] $macro_halo [expr {$macro_halo - $half_row}]]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# ---- bump list ------------------------------------------------------------
# A bump stands wherever its whole pad lies inside the die. It is fed at
# three points along its strap, under the pad, for the drop analysis of
# sign-off.
set last_x  [expr {$die_w - $bump_pad / 2}]
set last_y  [expr {$die_h - $bump_pad / 2}]
set channel [open build/$level/bumps.toml w]
puts $channel "\[power.sources\]"
foreach {net column_start} {VDD 0 VSS 1} {
    set points {}
    for {set column $column_start} {$first + $column * $bump_pitch <= $last_x} {incr column 2} {
        set x [expr {$first + $column * $bump_pitch}]
        for {set y $first} {$y <= $last_y} {set y [expr {$y + $bump_pitch}]} {
            foreach step {-6 0 6} {
                lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step}]]
            }
        }
    }
    puts $channel "$net = \[\n    [join $points ",\n    "],\n\]"
}
close $channel
