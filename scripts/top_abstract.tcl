# ---------------------------------------------------------------------------
# top_abstract.tcl
# Top database moved onto a new partition abstract
# ---------------------------------------------------------------------------

# A top database holds the partition abstract that its floorplan read. When
# only the abstract's obstructions or pin shapes change, the placed top is
# carried over through DEF: written with the old master, read back with the
# new LEF. DATABASE is rewritten in place.
source flow/kit.tcl
source flow/ozieri_tl/setup.tcl
set def [file rootname $::env(DATABASE)]_abstract.def

if {$::env(STEP) eq "write"} {
    read_db $::env(DATABASE)
    write_def $def
    exit
}

foreach lef [kit_lef $vt_list $macro_cells] { read_lef $lef }
read_lef $::env(ABSTRACT)
read_def $def
write_db $::env(DATABASE)
