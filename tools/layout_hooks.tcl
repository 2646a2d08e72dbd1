# Router hooks

# Repair hold only at the ends under the margin. Without -hold_missed_only the router also pads ends that
# meet the margin narrowly: the release 1.0 ECO found three ends under 8 ps and added 1,806 buffers, nearly
# all at ends with 10 to 21 ps of hold slack already.
# The kit's hold buffers are freed for this repair alone (hold_cells in flow/setup.tcl).
proc repair_hold {margin} {
    global dont_use hold_cells
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $margin -hold_missed_only
    set_dont_use $dont_use
}

# Size only the cells of the failing paths once the design is routed. By default the router sizes every cell
# together before detailed routing, for slack and area: on trial layout H it resized 21,373 cells at global
# route, 5,216 of them up, where 55 ends failed, and added 93 um2.
proc repair_setup_routed {margin} {
    repair_timing -setup -setup_margin $margin -few_cells
}

# Keep the placed cells and the clock tree in the full setup repair on global routes. With them free, the
# router's repair on the boundary predictor's first layout reached -14.3 ps from -79.8 ps, moved cells and
# changed the tree, lost hold slack by it and was taken back whole.
proc repair_setup_global {margin} {
    repair_timing -setup -setup_margin $margin -skip_cell_moves
}
