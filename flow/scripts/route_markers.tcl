# The markers that detailed_route's last report (-output_drc) lists
# An empty report means no marker; a report that is missing is an error,
# never a clean route. tests/cases/eco_verdict holds a report of each kind.
proc route_markers {file} {
  if {![file exists $file]} {
    error "eco route: no marker report $file"
  }
  set handle [open $file r]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
