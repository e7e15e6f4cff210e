# Core reset tree. The reset pins are clustered like clock sinks, at most 8 a
# buffer for the Liberty fanout limit, with the tree's own buffer sizes.
set reset_sync_stage u_reset_sync_core.stage2*
set reset_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_root_buffer sg13g2_buf_16
set reset_cluster_size 8
set reset_prefix reset_tree


# Planned upper tree: the length in um that no net of the tree may span when it
# is built (none leaves the tree builder's tree as it is), and the repeater, which
# also drives every net that feeds tree cells
set reset_length_target {}
set reset_repeater sg13g2_buf_16
