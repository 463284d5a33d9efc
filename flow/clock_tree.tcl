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

# Macro clock pins ahead of their registers
# A macro clock pin may lie within half the skew target of its registers'
# mean arrival. The capture FIFO's two read ports hang on a short branch
# and read 0.189 ns ahead of the mean on the routed r41 at 7.50 ns, over
# the 0.1875 ns allowed, so a pin more than a quarter of the target ahead
# at this stage gets a buffer in front of it.
estimate_parasitics -placement
foreach clock [get_clocks {core_clk cap_clk}] {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set mean [expr {$sum / $count}]
    set limit [expr {$mean - $clock_skew_share * [get_property $clock period] / 4}]
    set early {}
    foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {![regexp {/[AB]_CLK$} [get_full_name $pin]]} continue
            if {[lsearch -exact [get_full_name [get_property $pin clocks]] [get_full_name $clock]] < 0} continue
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival < $limit} {
                dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
                puts [format "macro clock pin %s at %.3f ns, %.3f ns ahead of the registers' mean" \
                          [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
            }
        }
    }
    dict for {net pins} $early {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -buffer_name macro_clock_delay
    }
}
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew                > $::env(FLOW_OUTPUT).skew.rpt
report_clock_latency             > $::env(FLOW_OUTPUT).latency.rpt

save_stage
