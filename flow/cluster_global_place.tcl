source flow/common.tcl
open_stage 04_scan
set block [ord::get_db_block]

# PORT BUFFERS
# Every port meets a buffer before it reaches a tile pin or a register. The scan enable is held by
# case analysis in the SDC, which the port buffering skips, so it gets its buffer by name and is
# kept from repair, which would take away a buffer that it did not place.
buffer_ports -inputs -buffer_cell $::flow(PORT_BUFFER_IN)
buffer_ports -outputs -buffer_cell $::flow(PORT_BUFFER_OUT)
insert_buffer -net scan_en -buffer_cell $::flow(PORT_BUFFER_OUT) -buffer_name scan_en_port -net_name scan_en_buffered
set_dont_touch [get_cells scan_en_port*]

set unbuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
    if {[$bterm getName] in $::flow(CLOCK_PORTS)} continue
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { lappend unbuffered [$bterm getName] }
    }
}
if {[llength $unbuffered]} { error "[llength $unbuffered] ports reach a tile pin unbuffered: [lrange $unbuffered 0 4]" }

# LAYERS
set_routing_layers -signal M2-$::flow(MAX_LAYER) -clock M4-$::flow(MAX_LAYER)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::flow(DENSITY)

# CHECKPOINT
write_db $::build/05_gplace.odb
