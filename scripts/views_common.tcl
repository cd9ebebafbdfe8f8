# Sourced by the views scripts, which run from the checkout's root.
source flow/settings.tcl
set_thread_count $threads

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "views: $name is not set"
    }
    return $::env($name)
}
set def_file [setting VIEWS_DEF]
set spef_prefix [setting VIEWS_SPEF_PREFIX]

# library corner, its cells' and memories' Liberty names and its extraction corner
set view_corners [dict create \
    slow [list slow_1p08V_125C slow_1p08V_125C max] \
    typ [list typ_1p20V_25C typ_1p20V_25C typ] \
    fast [list fast_1p32V_m40C fast_1p32V_m55C min]]

proc corner_libs {corner} {
    global platform kit macro_masters view_corners
    lassign [dict get $view_corners $corner] cells memories
    set views [list $platform/lib/sg13g2_stdcell_$cells.lib]
    foreach macro $macro_masters {
        lappend views $kit/sg13g2_sram/lib/${macro}_$memories.lib
    }
    return $views
}

proc spef_file {corner} {
    global spef_prefix view_corners
    return ${spef_prefix}_[lindex [dict get $view_corners $corner] 2].spef
}

proc read_layout {} {
    global tech_lef cell_lef macro_lefs def_file
    read_lef $tech_lef
    read_lef $cell_lef
    foreach view $macro_lefs {
        read_lef $view
    }
    read_def $def_file
}
