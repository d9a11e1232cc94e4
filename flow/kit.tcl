# ---------------------------------------------------------------------------
# kit.tcl
# ASAP7 views read in place
# ---------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_copy     build/kit

# Vt flavours and Liberty corners by file tag
array set vt_tag {LVT L RVT R SLVT SL}
array set corner_tag {slow SS typical TT fast FF}

# Liberty of one corner, gzipped files by their run-time copy
proc kit_liberty {corner vts} {
    global platform_dir kit_copy vt_tag corner_tag
    set tag $corner_tag($corner)
    set files {}
    foreach vt $vts {
        foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
            lappend files $kit_copy/asap7sc7p5t_[format $group $vt $tag].lib
        }
        lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    return $files
}

# Macro views are typical only
proc kit_macro_liberty {macros} {
    global platform_dir
    set files {}
    foreach macro $macros { lappend files $platform_dir/lib/NLDM/$macro.lib }
    return $files
}

proc kit_lef {vts macros} {
    global platform_dir vt_tag
    set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
    foreach vt $vts { lappend files $platform_dir/lef/asap7sc7p5t_28_$vt_tag($vt)_1x_220121a.lef }
    foreach macro $macros { lappend files $platform_dir/lef/$macro.lef }
    return $files
}

# Liberty of the cells, macros and hardened blocks at each corner. With more
# than one corner, each view is read into its own corner.
proc read_views {corners} {
    global vt_list macro_cells block_views
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        set libs [concat [kit_liberty $corner $vt_list] [kit_macro_liberty $macro_cells]]
        foreach pattern $block_views { lappend libs [format $pattern $corner] }
        foreach lib $libs {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

# A level's own budgets for the flow alone (flow_budget_sdc), read after its
# mode constraints. Sign-off reads the mode constraints only.
proc read_budget_sdc {} {
    global flow_budget_sdc
    if {[info exists flow_budget_sdc]} { read_sdc $flow_budget_sdc }
}
