source flow/common.tcl

# DESIGN
read_views
read_timing
read_verilog $::build/synth/$::flow(TOP).v
link_design $::flow(TOP)
load_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set db [ord::get_db]
foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::unit / $::unit}
}

# CELL AREA
# Flops are counted as their SDFH twins, which replace them before placement.
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + [master_area $master]}]
        lappend srams $inst
        continue
    }
    set area [master_area $master]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set area [master_area [$db findMaster SDFHx${size}_ASAP7_75t_$vt]]
    }
    set cell_area [expr {$cell_area + $area}]
}
set port_buffers [llength [$block getBTerms]]
set buffer_area [expr {$port_buffers * [master_area [$db findMaster BUFx2_ASAP7_75t_R]] \
                       + $::flow(BUFFER_SHARE) * $cell_area}]
set spare_area [expr {$::flow(SPARE_SHARE) * $cell_area}]

# OUTLINE
# The SRAM column sets the height and the logic band's area at the target utilization sets the
# width. Taps depend on the width, so the width is found twice.
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $unit}]
set sram_height [expr {double([$sram_master getHeight]) / $unit}]
set row_height [expr {double([$site getHeight]) / $unit}]
set site_width [expr {double([$site getWidth]) / $unit}]
set rows [expr {int(ceil((2 * $sram_height + $::flow(SRAM_GAP)) / $row_height))}]
set height [expr {$rows * $row_height}]
set tap_area [master_area [$db findMaster TAPCELL_ASAP7_75t_R]]
set width 0.0
foreach pass {1 2} {
    set taps_per_row [expr {2 + ceil($width / (2.0 * $::flow(TAP_DISTANCE)))}]
    set taps [expr {$taps_per_row * $rows * $tap_area}]
    set placed [expr {$cell_area + $spare_area + $buffer_area + $taps}]
    set free [expr {$placed / $::flow(UTILIZATION)}]
    set width [expr {($free + $sram_area) / $height}]
    set width [expr {ceil($width / $site_width) * $site_width}]
}
# A grade that is a drop-in for another's floorplan gives that die's width. It stands while the
# cells fill it to no more than the floorplan check allows, the target utilization and its
# tolerance, as in the release whose die it takes; else the width follows the target, and says so.
if {[info exists ::flow(DIE_WIDTH)] && $::flow(DIE_WIDTH) ne ""} {
    set given $::flow(DIE_WIDTH)
    set taps_per_row [expr {2 + ceil($given / (2.0 * $::flow(TAP_DISTANCE)))}]
    set placed [expr {$cell_area + $spare_area + $buffer_area + $taps_per_row * $rows * $tap_area}]
    set filled [expr {$placed / ($given * $height - $sram_area)}]
    set allowed [expr {$::flow(UTILIZATION) + $::flow(UTILIZATION_TOLERANCE)}]
    puts [format "FLOORPLAN width %.3f um given, %.1f%% filled there, %.1f%% allowed; %.3f um at the target" \
              $given [expr {100 * $filled}] [expr {100 * $allowed}] $width]
    if {$filled <= $allowed} {
        set width $given
    } else {
        puts "FLOORPLAN the given width is lost: the width follows the target utilization"
    }
}

# One row of margin north and south keeps the outer rails and their vias inside the die.
set core_height $height
set height [expr {$core_height + 2 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list 0 $row_height $width [expr {$core_height + $row_height}]]
puts [format "FLOORPLAN cells %.1f spares %.1f buffers %.1f taps %.1f um2, die %.3f x %.3f um" \
          $cell_area $spare_area $buffer_area $taps $width $height]
source $::platform/openRoad/make_tracks.tcl

# SRAMS
# Both stand flush with the east edge in R0, which puts their pins on the west side, facing the
# logic. Their y positions keep the M4 pins on the M4 tracks.
set sram_x [expr {$width - $sram_width}]
set m4_pitch 0.048
set tx_y [expr {ceil($row_height / $m4_pitch) * $m4_pitch}]
set rx_y [expr {floor(($core_height + $row_height - $sram_height) / $m4_pitch) * $m4_pitch}]
foreach inst $srams {
    set name [$inst getName]
    if {[string match $::flow(SRAM_TX) $name]} {
        place_macro -macro_name $name -location [list $sram_x $tx_y] -orientation $::flow(SRAM_ORIENT) -exact
    } elseif {[string match $::flow(SRAM_RX) $name]} {
        place_macro -macro_name $name -location [list $sram_x $rx_y] -orientation $::flow(SRAM_ORIENT) -exact
    } else {
        error "SRAM $name is neither the transmit nor the receive one"
    }
    $inst setPlacementStatus FIRM
}
set gap_low [expr {$tx_y + $sram_height}]
set gap_high $rx_y
puts [format "FLOORPLAN SRAM gap %.3f um" [expr {$gap_high - $gap_low}]]

# ROWS AND TAPS
# The pin side of each SRAM keeps a wider channel for its 269 M4 pins and their hold buffers.
tapcell -distance $::flow(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::flow(HALO_PINS) \
    -halo_width_y $::flow(HALO)

# PINS
proc ports {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    lsort -dictionary $names
}

# Track positions across an edge from low to high, every PIN_TRACKS tracks, outside the keep-outs.
proc slots {layer axis low high keepouts} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set found {}
    set count 0
    foreach track $tracks {
        set position [expr {double($track) / $::unit}]
        if {$position < $low || $position > $high} continue
        set blocked 0
        foreach range $keepouts {
            if {$position >= [lindex $range 0] && $position <= [lindex $range 1]} { set blocked 1 }
        }
        if {$blocked} continue
        if {$count % $::flow(PIN_TRACKS) == 0} { lappend found $position }
        incr count
    }
    return $found
}

# Spreads the ports evenly over the slots, on the spill layer once the first layer is full.
proc spread {names edge low high keepouts} {
    set axis [expr {$edge in {north south} ? "x" : "y"}]
    set layers [expr {$axis eq "x" ? [list $::flow(PIN_LAYER) $::flow(PIN_LAYER_SPILL)] : [list $::flow(PIN_LAYER_SIDE)]}]
    set count [llength $names]
    set free {}
    foreach layer $layers {
        if {[llength $free] >= $count} break
        foreach position [slots $layer $axis $low $high $keepouts] { lappend free [list $layer $position] }
    }
    if {$count > [llength $free]} { error "$count pins do not fit the $edge edge" }
    set free [lsort -real -index 1 $free]
    set step [expr {double([llength $free]) / $count}]
    set index 0
    foreach name $names {
        lassign [lindex $free [expr {int(($index + 0.5) * $step)}]] layer position
        switch $edge {
            north { set location [list $position $::height] }
            south { set location [list $position 0] }
            east  { set location [list $::width $position] }
            west  { set location [list 0 $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# M5 pins stay clear of the M5 straps.
set strap_keepouts {}
for {set x $::flow(M5_OFFSET)} {$x < $width} {set x [expr {$x + $::flow(M5_PITCH)}]} {
    set half [expr {$::flow(M5_WIDTH) / 2 + 0.1}]
    lappend strap_keepouts [list [expr {$x - $half}] [expr {$x + $half}]]
}

# The clock takes the middle of the north edge, which stays in place when the cluster mirrors a tile.
set clock_slot 0
foreach position [slots $::flow(PIN_LAYER) x 0 $width $strap_keepouts] {
    if {abs($position - $width / 2) < abs($clock_slot - $width / 2)} { set clock_slot $position }
}
place_pin -pin_name clk -layer $::flow(PIN_LAYER) -location [list $clock_slot $height] -force_to_die_boundary
set north_keepouts [concat $strap_keepouts [list [list [expr {$clock_slot - 0.2}] [expr {$clock_slot + 0.2}]]]]

set north [concat [ports {xb_tx_*}] [ports {xb_con_*}] [ports {rst_n tmr_tick scan_*}] [ports {xb_rx_*}]]
spread $north north 0.5 [expr {$width - 0.5}] $north_keepouts

# Phy pins stay under the logic band, receive to the west.
set south [concat [ports {phy_rx_* phy_link_up}] [ports {phy_tx_*}]]
spread $south south 0.5 [expr {$sram_x - $::flow(HALO_PINS)}] $strap_keepouts

# Chain pins face the neighbours in the gap between the SRAMs.
set chain_low [expr {$gap_low + $::flow(HALO)}]
set chain_high [expr {$gap_high - $::flow(HALO)}]
spread [ports {cfg_req_in_* cfg_rsp_out_*}] east $chain_low $chain_high {}
spread [ports {cfg_req_out_* cfg_rsp_in_*}] west $chain_low $chain_high {}

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no pin" }
}

# CHECKPOINT
write_db $::build/02_floorplan.odb
