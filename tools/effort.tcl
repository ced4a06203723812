# The layout tool's effort for repair, placement and routing in a stage that loads the design, from the
# flow's setting layout_effort (flow/config.tcl); an empty setting leaves the tool's default.
if {$layout_effort ne ""} {
  set_effort $layout_effort
}
