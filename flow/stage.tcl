# ---------------------------------------------------------------------------
# stage.tcl
# Level settings shared by the OpenROAD stages
# ---------------------------------------------------------------------------

set level $::env(LEVEL)
source flow/kit.tcl
source flow/$level/setup.tcl
set out build/$level
source $platform_dir/liberty_suppressions.tcl
