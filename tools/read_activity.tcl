# Activity of one window of a dump of the top's nets. The reader's -nets gives each net's
# changes to every pin on it, and -begin_time and -end_time take whole dump steps.
proc read_window_activity {dump scope begin end} {
  read_vcd -nets -scope $scope -begin_time $begin -end_time $end $dump
}
