# Place-and-route options beyond OpenROAD's

# Bound the skew that the tree builder may spend on timing
proc tree_skew_bound {skew} {
  return [list -max_skew $skew]
}

# Run the router's own checker on the routed layout
proc check_routing {report} {
  detailed_route -check_only -output_drc $report -verbose 1
}
