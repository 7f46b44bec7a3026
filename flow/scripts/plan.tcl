# Floorplan regions used by both the pin and the macro scripts (um)

proc fhtx_plan {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set x0 [expr {[$core xMin] / double($dbu)}]
    set y0 [expr {[$core yMin] / double($dbu)}]
    set x1 [expr {[$core xMax] / double($dbu)}]
    set y1 [expr {[$core yMax] / double($dbu)}]

    # Turned macros: the long side runs east-west
    set grid_master [[ord::get_db] findMaster fakeram7_2048x39]
    set weight_master [[ord::get_db] findMaster fakeram7_256x256]
    set grid_w [expr {[$grid_master getHeight] / double($dbu)}]
    set grid_h [expr {[$grid_master getWidth] / double($dbu)}]
    set weight_w [expr {[$weight_master getHeight] / double($dbu)}]
    set weight_h [expr {[$weight_master getWidth] / double($dbu)}]

    # Two rows apart in a stack, so that the halos leave no row between them
    set row 0.27
    set gap_x 2.16
    set gap_y 1.08
    set stack_w [expr {2 * $grid_w + $gap_x}]

    # Grid stack north-east, correction stack south-east, both flush with the core's east edge
    set stack_x [expr {$x1 - $stack_w}]

    # The weight pair and the loader share what is left of the north band with the west end
    set weight_gap 2.16
    set spare [expr {$stack_x - $x0 - 2 * $weight_w - $weight_gap}]
    set weight_x [expr {$x0 + 0.5 * $spare}]
    set loader_x0 [expr {$weight_x + 2 * $weight_w + $weight_gap}]

    return [dict create dbu $dbu row $row core [list $x0 $y0 $x1 $y1] \
        grid_w $grid_w grid_h $grid_h weight_w $weight_w weight_h $weight_h \
        gap_x $gap_x gap_y $gap_y stack_x $stack_x \
        weight_x $weight_x weight_gap $weight_gap loader [list $loader_x0 $stack_x] \
        compressor [list $x0 $stack_x]]
}
