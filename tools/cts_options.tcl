# ============================================================================
# cts_options.tcl             laypnr options of the clock tree step
# ============================================================================

# Sourced by flow/pre_cts.tcl. The trunk nets keep to M6 and M7, and the
# tree builder is bounded by -max_skew, without which it spends skew on
# timing.
foreach net_name $::clock_trunk_nets {
    set_net_routing -layers M6-M7 $net_name
}

set ::env(CTS_ARGS) [list \
    -buf_list  $::clock_tree_buffers \
    -root_buf  $::clock_tree_root \
    -max_skew  $::clock_tree_skew \
    -apply_ndr root_only]
