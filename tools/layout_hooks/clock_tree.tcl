# Clock tree build in the layout tool's own terms

# -latency_as_skew turns the network latency set on a sink pin (the SRAM
# clock pins' lead, the partitions' offsets) into skew of the built tree and
# then removes it. Without -max_skew the builder spends skew on timing.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew -apply_ndr none -latency_as_skew
