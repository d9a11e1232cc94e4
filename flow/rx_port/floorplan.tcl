# ---------------------------------------------------------------------------
# floorplan.tcl
# rx_port macro columns and pin edges
# ---------------------------------------------------------------------------

set core   [$block getCoreArea]
set left   [expr {double([$core xMin]) / $dbu}]
set right  [expr {double([$core xMax]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set top    [expr {double([$core yMax]) / $dbu}]

proc instances_of {block master_name} {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend names [$inst getName] }
    }
    return [lsort -dictionary $names]
}

# Lower left corner on the site and row grid of the core
proc snap {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# A macro row that is also a multiple of the M4 track pitch, the first one
# at or below the value, so that the memories' M4 pins sit on tracks
proc snap_row {value} {
    global bottom row_h dbu
    set y [snap $value $bottom $row_h]
    while {round($y * $dbu) % round(0.048 * $dbu)} { set y [expr {$y - $row_h}] }
    return $y
}

# ---- header macros --------------------------------------------------------
# Both kit memories have every pin on the west edge in R0, so MY turns a
# west-side macro's pins to the east, toward the logic in the centre.
set headers     [instances_of $block fakeram7_64x256]
set header_w    33.25
set header_h    46.8
set header_y    [snap_row [expr {$top - $header_h}]]
place_macro -macro_name [lindex $headers 0] -orientation MY -exact \
    -location [list $left $header_y]
place_macro -macro_name [lindex $headers 1] -orientation R0 -exact \
    -location [list [snap [expr {$right - $header_w}] $left $site_w] $header_y]

# ---- data banks -----------------------------------------------------------
# One column a side under the header macros, two lanes a column, each lane's
# high bank above its low one. The banks stand at equal gaps down to the
# south edge, so the logic rows reach the side edges between them and the
# south corners are not left empty. Banks are taken in name order, lanes 0
# and 1 on the west side and lanes 2 and 3 on the east.
set banks      [instances_of $block fakeregfile_128x64]
set bank_w     8.36
set bank_h     33.6
set macro_gap  [expr {2 * $macro_halo}]
set bank_gap   [expr {($header_y - $bottom - 4 * $bank_h) / 5}]
if {$bank_gap < $macro_gap} { error "floorplan: [format %.1f $bank_gap] um between banks is below the halos" }
set bank_rows  {}
for {set slot 0} {$slot < 4} {incr slot} {
    lappend bank_rows [snap_row [expr {$header_y - ($slot + 1) * ($bank_gap + $bank_h)}]]
}
set west_x     $left
set east_x     [snap [expr {$right - $bank_w}] $left $site_w]

set bank_places {}
foreach {x orient} [list $west_x MY $east_x R0] {
    foreach y $bank_rows { lappend bank_places $x $y $orient }
}
foreach bank $banks {x y orient} $bank_places {
    place_macro -macro_name $bank -orientation $orient -exact -location [list $x $y]
}

# ---- pins -----------------------------------------------------------------
# Flit beats arrive on the south edge and dispatched TLPs leave on the north
# edge. The wide buses keep their bit order from west to east, so that the
# top can route them straight to its own pins. Pins on M5 pass over the
# header macros, whose obstructions end at M4.
set south_names {}
set north_names {}
foreach port [$block getBTerms] {
    set name [$port getName]
    set side north_names
    foreach pattern $south_ports { if {[string match $pattern $name]} { set side south_names } }
    lappend $side $name
}

set_io_pin_constraint -region "top:*" -pin_names $north_names
set_io_pin_constraint -region "bottom:*" -pin_names $south_names
foreach {bus width} {flit_data 512 disp_data 512 disp_hdr 256} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$bus\[$bit\]" }
    set_io_pin_constraint -group -order -pin_names $bits
}

# The group clock arrives at the middle of the north edge. The pin is one
# track wide and lies inside the outline: a wider pin breaks the M5 width
# table and the spacing to the pins on the next tracks, and any part outside
# the die stretches the abstract's obstructions over every north pin.
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
set clock_x [snap [expr {($left + $right) / 2}] 0.012 0.048]
place_pin -pin_name clk -layer $pin_layer_ns -pin_size {0.024 0.5} -force_to_die_boundary \
    -location [list $clock_x $die_top]

# Signal pins keep 1 um clear of the clock pin. On the next tracks, the
# router left M5 spacing faults between the clock and disp_data (run 31).
set clock_keepout [format "top:%.3f-%.3f" [expr {$clock_x - 1.0}] [expr {$clock_x + 1.0}]]
place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns -corner_avoidance 2 -exclude $clock_keepout
