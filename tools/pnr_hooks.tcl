# laypnr's own commands and options, under the names that the layout stages call

# The tree builder spends skew on timing unless -max_skew bounds it
set ::tree_skew_options {-max_skew 40}
# The low-power variant's macro tree, 16 gate clock pins, balanced more tightly than the rest
set ::macro_tree_skew_options {-max_skew 20}

# Hold repair pads every end that meets hold narrowly unless told to repair missed ends alone
set ::hold_repair_options {-hold_missed_only}

# Hold repair on a routed block must not move or shrink the cells that are there, so that the
# new cells are placed around them
set ::eco_hold_options {-hold_missed_only -skip_cell_moves -skip_placing_again -skip_size_down}

# Extraction prices only a sample of the nets exactly unless asked for all
set ::extraction_options {-exact}

proc route_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Repair on extracted wires, routed again after each round
proc repair_routed_hold {margin rules route_options} {
    repair_routed_timing -hold_margin $margin -hold_args $::hold_repair_options \
        -extract_args [list -ext_model_file $rules] -route_args $route_options
}

# Router rule violations of the layout as it stands, listed in a file
proc router_violations {file} {
    detailed_route -check_only -output_drc $file
    set report [open $file]
    set count [regexp -all -line {^violation type} [read $report]]
    close $report
    return $count
}

# Opens, dead ends and rings in the wiring, by metal alone
proc wiring_faults {} {
    check_wiring
}
