source flow/common.tcl

# DESIGN
read_views
read_lef $::env(FLOW_TILE_LEF)
read_timing
read_verilog $::build/synth/$::flow(TOP).v
link_design $::flow(TOP)
load_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set tile_master [$db findMaster $::flow(TILE_MASTER)]
set tile_width [expr {double([$tile_master getWidth]) / $unit}]
set tile_height [expr {double([$tile_master getHeight]) / $unit}]
foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $unit}]
set site_width [expr {double([$site getWidth]) / $unit}]

set tiles [concat $::flow(TILES_WEST) $::flow(TILES_EAST)]
foreach name $tiles {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getMaster] ne $tile_master} { error "$name is not a $::flow(TILE_MASTER)" }
}
set found 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile_master} { incr found }
}
if {$found != [llength $tiles]} { error "$found tiles in the netlist, [llength $tiles] in the settings" }

# OUTLINE
# The tiles stand on the south strip, on the 48 nm grid of M4 that their chain pins need. The die
# ends on the last whole row within the channel limit above them. Its width holds the tiles, the
# gaps between the tiles of each side, the column and an outer edge on both sides.
set tile_y [expr {ceil(($row_height + $::flow(SOUTH_STRIP)) / 0.048) * 0.048}]
set height [expr {floor(($tile_y + $tile_height + $::flow(CHANNEL_LIMIT)) / $row_height) * $row_height}]
set gaps [expr {[llength $tiles] - 2}]
set width [expr {2 * $::flow(EDGE_GAP) + [llength $tiles] * $tile_width + $gaps * $::flow(TILE_GAP) \
                 + $::flow(COLUMN_WIDTH)}]
set width [expr {ceil($width / $site_width) * $site_width}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list 0 $row_height $width [expr {$height - $row_height}]]
source $::platform/openRoad/make_tracks.tcl
puts [format "FLOORPLAN die %.3f x %.3f um, tiles at y %.3f" $width $height $tile_y]

# TILES
# place_macro moves each copy to the nearest position that puts its pins on the tracks, which
# differs between R0 and MY copies.
proc place_tile {name x orientation} {
    place_macro -macro_name $name -location [list $x $::tile_y] -orientation $orientation
    set inst [$::block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    list [expr {double([$box xMin]) / $::unit}] [expr {double([$box xMax]) / $::unit}]
}

set x $::flow(EDGE_GAP)
foreach name $::flow(TILES_WEST) {
    lassign [place_tile $name $x R0] left right
    set x [expr {$right + $::flow(TILE_GAP)}]
}
set column_left $right
set x [expr {$right + $::flow(COLUMN_WIDTH)}]
foreach name $::flow(TILES_EAST) {
    lassign [place_tile $name $x MY] left right
    set x [expr {$right + $::flow(TILE_GAP)}]
}
if {$right > $width - 1.0} { error [format "tiles end at %.3f um on a die of %.3f um" $right $width] }
set column_right [expr {double([[[$block findInst [lindex $::flow(TILES_EAST) 0]] getBBox] xMin]) / $unit}]
puts [format "FLOORPLAN center column %.3f to %.3f um" $column_left $column_right]
foreach name $tiles {
    set box [[$block findInst $name] getBBox]
    puts [format "FLOORPLAN %s at %.3f %.3f %s" $name [expr {double([$box xMin]) / $unit}] \
        [expr {double([$box yMin]) / $unit}] [[$block findInst $name] getOrient]]
}

# ROWS AND TAPS
# Rows are cut away in the gaps between tiles, which carry only the chain wires, and row pieces
# under 5 um are dropped.
tapcell -distance $::flow(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::flow(HALO_SIDE) \
    -halo_width_y $::flow(HALO) \
    -row_min_width 5

# PINS
# A port that meets a single tile pin stands on the die edge straight across from that pin, on
# its layer. The others spread over the center column.
proc tile_pin {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return "" }
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq $::tile_master} { lappend found $iterm }
    }
    if {[llength $found] == 1} { return [lindex $found 0] }
    return ""
}

set center {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set iterm [tile_pin $bterm]
    if {$iterm eq ""} {
        lappend center $name
        continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set tile_box [[$iterm getInst] getBBox]
    set north [expr {[$box yMin] + [$box yMax] > [$tile_box yMin] + [$tile_box yMax]}]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$north ? $height : 0}]] \
        -force_to_die_boundary
}

# Tracks of a vertical layer over the column, every PIN_TRACKS tracks
proc slots {layer low high} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    set found {}
    set count 0
    foreach track [$grid getGridX] {
        set position [expr {double($track) / $::unit}]
        if {$position < $low || $position > $high} continue
        if {$count % $::flow(PIN_TRACKS) == 0} { lappend found [list $layer $position] }
        incr count
    }
    return $found
}

# The clock takes the middle of the north edge. The other center ports spread evenly over the
# column, on the spill layer once the first is full.
set middle [expr {$width / 2}]
place_pin -pin_name clk -layer $::flow(PIN_LAYER) -location [list $middle $height] -force_to_die_boundary
set center [lsort -dictionary [lsearch -all -inline -not -exact $center clk]]
set low [expr {$column_left + $::flow(HALO_SIDE)}]
set high [expr {$column_right - $::flow(HALO_SIDE)}]
set free {}
foreach layer [list $::flow(PIN_LAYER) $::flow(PIN_LAYER_SPILL)] {
    if {[llength $free] > [llength $center]} break
    foreach slot [slots $layer $low $high] {
        if {abs([lindex $slot 1] - $middle) > 0.2} { lappend free $slot }
    }
}
if {[llength $free] < [llength $center]} { error "[llength $center] center ports do not fit over the column" }
set free [lsort -real -index 1 $free]
set step [expr {double([llength $free]) / [llength $center]}]
set index 0
foreach name $center {
    lassign [lindex $free [expr {int(($index + 0.5) * $step)}]] layer position
    place_pin -pin_name $name -layer $layer -location [list $position $height] -force_to_die_boundary
    incr index
}

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no pin" }
}
puts "FLOORPLAN [llength $center] ports over the center column"

# CHECKPOINT
write_db $::build/02_floorplan.odb
