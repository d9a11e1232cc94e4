# ---------------------------------------------------------------------------
# pdn.tcl
# Supply nets, rails, straps and macro connections
# ---------------------------------------------------------------------------

set level $::env(LEVEL)
source flow/kit.tcl
source flow/$level/setup.tcl
set_thread_count $thread_count

read_db build/$level/floorplan.odb

# ---- supply nets ----------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- standard cell grid ---------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch offset} $pdn_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
foreach {lower upper} $pdn_connects {
    add_pdn_connect -grid core -layers [list $lower $upper]
}

# ---- macro grid -----------------------------------------------------------
# The memories' supply pins are M4 bars across the whole macro. The core grid's
# M5 straps pass over them and drop vias onto every bar they cross. A memory
# named in macro_straps gets M5 straps of its own as well, since an 8.4 um
# wide bank meets only one or two straps of each net on the core pitch.
if {![info exists macro_straps]} { set macro_straps {} }
set strapped_memories {}
foreach {cell layer width spacing pitch offset} $macro_straps {
    lappend strapped_memories $cell
    define_pdn_grid -name memories_$cell -macro -cells $cell -voltage_domains CORE \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
    add_pdn_stripe -grid memories_$cell -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    add_pdn_connect -grid memories_$cell -layers [list M4 $layer]
    add_pdn_connect -grid memories_$cell -layers [list $layer M6]
}
set plain_memories [lmap cell $macro_cells {expr {$cell in $strapped_memories ? [continue] : $cell}}]
if {[llength $plain_memories]} {
    define_pdn_grid -name memories -macro -cells $plain_memories -voltage_domains CORE \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
    add_pdn_connect -grid memories -layers {M4 M5}
}

# ---- level grids ----------------------------------------------------------
# A level with hardened blocks or straps above M6 adds its own grids here.
if {[file exists flow/$level/grid.tcl]} { source flow/$level/grid.tcl }

pdngen

# ---- connectivity ---------------------------------------------------------
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file build/$level/pdn_$net.rpt
}

write_db build/$level/pdn.odb
