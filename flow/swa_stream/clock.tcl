# Liberty limits every net to a fanout of 8, the clock tree too, so leaves are clustered by 8 at most.
set_wire_rc -clock -layers {Metal4 Metal5}
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none
set_propagated_clock [all_clocks]
