# Placid-GCAL port buffers

# move each port's buffer beside its pin
# A port buffer is the single instance on a signal port's net. Detailed placement then legalizes it.
proc return_port_buffers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set returned 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} continue
        set buffer [[lindex $iterms 0] getInst]
        set master [$buffer getMaster]
        if {![string match BUF* [$master getName]]} continue
        lassign [$bterm getFirstPinLocation] found pin_x pin_y
        if {!$found} { error "port_buffers: [$bterm getName] has no placed pin" }
        set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setLocation $x $y
        incr returned
    }
    return $returned
}
