# CLOCK TREE
set clock_group_leaves 8                 ;# last-level buffers below one head, the Liberty fanout limit
set clock_group_span 300                 ;# um, half-perimeter of one head's registers
set clock_leaf_sinks 8                   ;# Liberty fanout limit
set clock_leaf_span 80                   ;# um, half-perimeter of one last-level buffer's sinks
set clock_tree_fanout 4                  ;# heads below one bottom tree buffer
set clock_trunk_step 600                 ;# um between trunk buffers from the pad
set clock_hook_span 700                  ;# um, how far a port driver may move to a better tree net
set clock_balance_quantile 0.9           ;# arrival at typical that earlier subtrees are padded to
set clock_pad_step 0.085                 ;# ns, a balance buffer driving one buf_16 at typical
set clock_pad_buffer sg13g2_buf_8        ;# as fast as a buf_16 into one buf_16, at half its power
set clock_slew_limit 0.150               ;# ns at typical, the specification's clock-pin slew
set clock_head sg13g2_buf_1              ;# same drive as the gate cell sg13g2_slgcp_1
set clock_driver sg13g2_buf_16
set clock_leaf sg13g2_buf_8
set clock_buffer sg13g2_buf_16
set clock_head_limit 512                 ;# clock_tree_fanout times 2 to the seventh, the top tree's levels
# Loads in pF at which the typical rise and fall transition below the heads reaches 80 ps, from
# an input transition of 0.097 ns.
set clock_leaf_sizes {sg13g2_buf_2 0.033 sg13g2_buf_4 0.063 sg13g2_buf_8 0.133}
set clock_driver_sizes {sg13g2_buf_4 0.063 sg13g2_buf_8 0.133 sg13g2_buf_16 0.263}
