source flow/common.tcl
read_db $::build/05_gplace.odb

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set columns [expr {max(1, round(double([$core dx]) / $unit / $::flow(REGION)))}]
set rows [expr {max(1, round(double([$core dy]) / $unit / $::flow(REGION)))}]
set region_width [expr {double([$core dx]) / $columns}]
set region_height [expr {double([$core dy]) / $rows}]
proc region_of {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set column [expr {min($::columns - 1, int(($x + [$master getWidth] / 2 - $::core_x) / $::region_width))}]
    set row [expr {min($::rows - 1, int(($y + [$master getHeight] / 2 - $::core_y) / $::region_height))}]
    list $column $row
}
proc area_of {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::unit / $::unit}
}

# CELL AREA BY REGION
set area {}
set where {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set region [region_of $inst]
    set before [expr {[dict exists $area $region] ? [dict get $area $region] : 0.0}]
    dict set area $region [expr {$before + [area_of $master]}]
    lassign [$inst getLocation] x y
    dict lappend where $region [list $x $y]
}

# Regions that revision B draws on get a larger share and two spare flops.
set heavy {}
foreach pattern $::flow(SPARE_HEAVY) {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} { error "no cell matches $pattern" }
    set centre [expr {int($sum_x / $count)}]
    set middle [expr {int($sum_y / $count)}]
    set column [expr {min($columns - 1, int(($centre - $core_x) / $region_width))}]
    set row [expr {min($rows - 1, int(($middle - $core_y) / $region_height))}]
    dict set heavy [list $column $row] $pattern
}

# SPARE CELLS
# Each region gets its set of gates, repeated until the share is met, and its flops. Inputs tie
# low, and the gates keep dont_touch. Flops stay free of it, which would stop the tree builder;
# they take the ungated clock and join the scan chains.
set gates {NAND2x1 NOR2x1 INVx1 AND2x2 AO21x1 AOI22x1 OAI21x1}
set set_area 0.0
foreach gate $gates {
    set set_area [expr {$set_area + [area_of [$db findMaster ${gate}_ASAP7_75t_R]]}]
}
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

proc add_spare {master name low x y} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        set term [$iterm getMTerm]
        if {[$term getSigType] ne "SIGNAL" || [$term getIoType] ne "INPUT"} continue
        $iterm connect $low
    }
    return $inst
}

set total 0.0
dict for {region cell_area} $area {
    lassign $region column row
    set share [expr {[dict exists $heavy $region] ? $::flow(SPARE_HEAVY_SHARE) : $::flow(SPARE_SHARE)}]
    set flops [expr {[dict exists $heavy $region] ? 2 : 1}]
    set needed [expr {$share * $cell_area - $flops * [area_of $flop_master]}]
    set sets [expr {max(1, int(ceil($needed / $set_area)))}]

    # The spares start at the mean of the region's cells, kept SPARE_MARGIN inside the region,
    # since legalization spreads a region's spares over up to 5 um and a spare that it pushes
    # across the edge serves the neighbour.
    set points [dict get $where $region]
    set x [expr {int([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points])}]
    set y [expr {int([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]
    set margin [expr {$::flow(SPARE_MARGIN) * $unit}]
    set x [expr {int(max($core_x + $column * $region_width + $margin, min($core_x + ($column + 1) * $region_width - $margin, $x)))}]
    set y [expr {int(max($core_y + $row * $region_height + $margin, min($core_y + ($row + 1) * $region_height - $margin, $y)))}]

    set tag ${column}_${row}
    set low [odb::dbNet_create $block spare_low_$tag]
    set tie [odb::dbInst_create $block $tie_master spare_tie_$tag]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    [$tie findITerm L] connect $low
    $tie setDoNotTouch 1

    set spare_area [area_of $tie_master]
    for {set index 0} {$index < $sets} {incr index} {
        foreach gate $gates {
            set inst [add_spare [$db findMaster ${gate}_ASAP7_75t_R] spare_${gate}_${tag}_$index $low $x $y]
            $inst setDoNotTouch 1
            set spare_area [expr {$spare_area + [area_of [$inst getMaster]]}]
        }
    }
    for {set index 0} {$index < $flops} {incr index} {
        set flop [add_spare $flop_master spare_flop_${tag}_$index $low $x $y]
        [$flop findITerm CLK] disconnect
        [$flop findITerm CLK] connect $clock
        [$flop findITerm SE] disconnect
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm SI] disconnect
        set spare_area [expr {$spare_area + [area_of $flop_master]}]
    }
    set total [expr {$total + $spare_area}]
    puts [format "SPARES region %s cells %.1f um2 spares %.2f um2 (%.2f%%) flops %d" \
              $tag $cell_area $spare_area [expr {100.0 * $spare_area / $cell_area}] $flops]
}
global_connect
puts [format "SPARES total %.1f um2" $total]

# CHECKPOINT
write_db $::build/06_spares.odb
