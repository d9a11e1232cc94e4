# ---------------------------------------------------------------------------
# estimated_views.tcl
# Netlist and estimated parasitics of a placed level
# ---------------------------------------------------------------------------

set level $::env(LEVEL)
source flow/kit.tcl
source flow/$level/setup.tcl
set_thread_count $thread_count

# The files take the names and folders of sign-off's outputs, so the flat
# run reads them with only its folder changed.
set out $::env(OUT)
file mkdir $out/layout $out/parasitics

source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [kit_liberty slow $vt_list] [kit_macro_liberty $macro_cells] $block_libs] { read_liberty $lib }
read_db $::env(DATABASE)
source $platform_dir/setRC.tcl
# Clock nets as the flow estimates them (flow/LEVEL/clock.tcl)
set_wire_rc -clock -layer M5

write_verilog $out/layout/final.v

# The platform has one set of layer RC values, so both corners get the same
# estimate from the placement.
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
