# ECO REPAIR
# The layout tool's own options that keep an ECO's repair to sizes, buffers and like-pin swaps: no cone of
# logic is rebuilt, no register copied, and no cell that the repair does not change is moved or placed again.
export ECO_REPAIR_ARGS = -skip_remap -skip_cell_moves -skip_placing_again -copy_registers off
# Hold repair pads only the ends under the margin. Without this the tool also pads ends that meet it, and
# on the frozen layout that took 2,193 buffers for 52 ends.
export ECO_HOLD_ARGS = -hold_missed_only
