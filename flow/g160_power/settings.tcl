# Release 2.4 (power recovery on the grade's base): settings read after 2.3's
#
# The floorplan, scan, grid and placement stages are release 2.1's, run with
# G160_DIR=build/g160_power. The clock-tree, routing and sizing stages are
# 2.4's own (flow/g160_power/) and read this file after 2.3's.

# Gated branches
# The tree builder balances each gate's branch against the rest of the tree.
# With 24 gated branches its own skew bound of 0.3 ns left the registers
# spread over 0.121 ns on the 2.4 placement, and 0.10 ns held them within
# 0.067 ns, for a tree about 0.1 ns later. A gate whose registers still fall
# outside the registers behind no gate is fed from another tree net in reach,
# where no register comes later for it. Release 2.3's latest register on its
# built tree, 1.233 ns after clk at the slow corner, is reported beside them.
set clock_tree_options {-max_skew 0.1}
set gated_subtrees_first 0
set gate_latest_bound_ns 1.233
set gate_feed_below_ns 0.0
set gate_feed_above_ns 0.0
set gate_feed_reach_um 400.0
set gate_feed_trials 12

# RAM clock branches
# The two-buffer form is tried for every RAM, on each tap whose lead with one
# buffer lies above the aim.
set ram_branch_near_when_miss_ns 0.0
set ram_branch_near_above_ns 0.0

# A trial takes the two-buffer form for every RAM when this is set, to see its
# leads routed.
set ram_branch_near_forced 0

# Sizing recovery after routing
# Cells are downsized on paths with more setup slack than the margin, on the
# routed wires. 2.3 routed at +0.345 ns and signed off at +0.365 ns at the slow
# corner, and the routes that change with the cells moved the worst path by a
# few picoseconds in trials, so 0.18 ns keeps about 0.2 ns at sign-off. At
# 0.20 ns the repair on the 2.4 block ended a picosecond under its aim, and the
# resizer took the whole repair back. Hold is repaired again to a margin that
# the 2.3 routed block kept at sign-off (0.086 against 0.083 ns).
set resize_recover_percent 100
set resize_setup_margin_ns 0.18
set resize_hold_margin_ns 0.05

# Hold cells
# Hold repair takes delay cells alone, so that one longer cell stands where
# plain buffers made chains: on the stream inputs, whose data move nearly every
# cycle, each cell costs power.
set hold_repair_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
