# Layout tool's own commands behind procedures, so that flow scripts keep to
# OpenROAD's command set. flow/common/setup.tcl sources this file through
# LAYOUT_HOOKS.

# Clock tree with a bound on skew and a slew aim at the register pins
proc build_clock_tree {root_buffer buffers max_skew max_slew} {
  clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers \
    -max_skew $max_skew -max_slew $max_slew
}

# Keep nets to a range of routing layers, such as M6 to M7
proc keep_nets_on_layers {nets bottom top} {
  set_net_routing -layers $bottom-$top $nets
}

# Route a group of nets to lengths within a tolerance in um
proc match_net_lengths {nets tolerance} {
  set_net_routing -match_length $tolerance $nets
}

# Mend the markers that detailed routing leaves; returns the count left
proc mend_route_markers {} {
  finish_route
}
