# ==========================================================================
# clock_tree.tcl  Clock trees of core_clk and cap_clk
# ==========================================================================

source [file join [file dirname [info script]] load.tcl]

# The cell library allows a fanout of 8, on clock nets too, so leaf clusters
# hold 8 sinks at most. Skew is bounded, or the tree spends it on timing.
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew

set_propagated_clock [all_clocks]
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew                > $::env(FLOW_OUTPUT).skew.rpt
report_clock_latency             > $::env(FLOW_OUTPUT).latency.rpt

save_stage
