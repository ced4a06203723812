# ECO REPAIR
# The layout tool's own options that keep an ECO's repair to sizes, buffers and like-pin swaps: no cone of
# logic is rebuilt, no register copied, and no cell that the repair does not change is moved or placed again.
export ECO_REPAIR_ARGS = -skip_remap -skip_cell_moves -skip_placing_again -copy_registers off
# Hold repair pads only the ends under the margin. Without this the tool also pads ends that meet it, and
# on the frozen layout that took 2,193 buffers for 52 ends.
export ECO_HOLD_ARGS = -hold_missed_only

# ECO THREADS
# The ECO's repair and routing give the same result only at the same thread count, and its committed
# placement exceptions come from a run at 4, so the ECO stage runs at 4 whatever the base flow uses.
ECO_THREADS ?= 4
ECO_PNR_RUN = laypnr -no_init -no_splash -threads $(ECO_THREADS) -exit
