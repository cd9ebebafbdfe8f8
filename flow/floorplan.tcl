set start netlist
source flow/setup.tcl
set block [ord::get_db_block]

# outline, core on the grid of sites and rows
set core_area [list \
    [expr {ceil($core_margin / $site_width) * $site_width}] \
    [expr {ceil($core_margin / $row_height) * $row_height}] \
    [expr {floor(($die_width - $core_margin) / $site_width) * $site_width}] \
    [expr {floor(($die_height - $core_margin) / $row_height) * $row_height}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_area
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# tracks on the cells' grid from metal 1 to 5, the kit's on the top metals
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# macros by name, without the escapes of the database
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {\\ ""} [$inst getName]] $inst
    }
}
proc take_macro {name} {
    global macros hierarchy_prefix
    set full $hierarchy_prefix$name.u_mem
    if {![dict exists $macros $full]} {
        error "no macro $full"
    }
    set inst [dict get $macros $full]
    dict unset macros $full
    return $inst
}

# macros sit on the site grid, and place_macro takes the lower left corner of the turned outline
proc snap_x {x} {
    global core_left site_width
    expr {$core_left + floor(($x - $core_left) / $site_width) * $site_width}
}

# Rows of stores along the north and south edges, pins facing the central band, in data-flow order from their
# first x. A row whose first x is "east" ends at the core's east edge.
foreach {side first_x stores} $macro_rows {
    set orientation [dict get $row_orientation $side]
    set row {}
    set length [expr {-$macro_spacing}]
    foreach store $stores {
        set inst [take_macro $store]
        lappend row $inst
        set length [expr {$length + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + $macro_spacing}]
    }
    set x [expr {$first_x eq "east" ? $core_right - $length : $first_x}]
    foreach inst $row {
        set master [$inst getMaster]
        set width [ord::dbu_to_microns [$master getWidth]]
        set height [ord::dbu_to_microns [$master getHeight]]
        set y [expr {$side eq "north" ? $core_top - $height : $core_bottom}]
        place_macro -macro_name [$inst getName] -location [list [snap_x $x] $y] -orientation $orientation -exact
        set x [expr {$x + $width + $macro_spacing}]
    }
}

# skid buffer pair against the west edge, pins facing the channel where the samples enter
set skid_upper [take_macro $skid_stores_upper]
set skid_lower [take_macro $skid_stores_lower]
set skid_height [ord::dbu_to_microns [[$skid_upper getMaster] getHeight]]
set core_middle [expr {($core_bottom + $core_top) / 2}]
set channel_bottom [expr {$core_middle - $skid_channel / 2}]
set channel_top [expr {$core_middle + $skid_channel / 2}]
place_macro -macro_name [$skid_upper getName] -location [list $core_left $channel_top] -orientation R0 -exact
place_macro -macro_name [$skid_lower getName] \
    -location [list $core_left [expr {$channel_bottom - $skid_height}]] -orientation MX -exact

# stores against the east edge, the first centred on the middle, pins facing south
set velocity_y $core_middle
foreach store $east_stores {
    set inst [take_macro $store]
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set velocity_y [expr {$velocity_y - $height / 2}]
    place_macro -macro_name [$inst getName] -location [list [snap_x [expr {$core_right - $width}]] $velocity_y] -orientation R0 -exact
    set velocity_y [expr {$velocity_y + $height + $macro_spacing + $height / 2}]
}
if {[dict size $macros] > 0} {
    error "no place for the macros [dict keys $macros]"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# keep-outs: no rows in the channels between stores, a strip beside every pin face
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Signal pins come from the pin file alone, so that a netlist change moves none of them. A port missing from the
# file, or an entry without a port, stops the floorplan.
set ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        dict set ports [$bterm getName] 1
    }
}
set channel [open $pin_file]
set entries {}
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string match "port\t*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 9} {
        error "$pin_file: unreadable line: $line"
    }
    lassign $fields name direction layer edge order x_min y_min x_max y_max
    if {![dict exists $ports $name]} {
        error "$pin_file: $name is no port of $design"
    }
    if {[dict exists $entries $name]} {
        error "$pin_file: $name is listed twice"
    }
    dict set entries $name 1
    place_pin -pin_name $name -layer $layer -location [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]] \
        -pin_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
}
close $channel
foreach name [dict keys $ports] {
    if {![dict exists $entries $name]} {
        error "$pin_file: port $name has no entry"
    }
}
puts "pins placed from $pin_file: [dict size $entries]"

report_design_area
write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
