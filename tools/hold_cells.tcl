# The delay cells leave the bar and are kept for hold repair alone, away from setup repair, sizing and the tree.
unset_dont_use $hold_cells
set_hold_only $hold_cells
report_dont_use
