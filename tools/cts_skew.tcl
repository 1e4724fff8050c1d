# Clock tree options with a skew bound, sourced by the flow's clock tree set-up
# The tree builder spends skew on data paths unless -max_skew bounds it, and the hierarchy has
# 120 ps of skew in all. The flow's stock options come first, so CTS_ARGS only adds the bound.
set cts_options {-sink_clustering_enable -repair_clock_nets}
foreach {variable option} {
  CTS_BUF_DISTANCE -distance_between_buffers
  CTS_CLUSTER_SIZE -sink_clustering_size
  CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter
  CTS_BUF_LIST -buf_list
} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend cts_options $option $::env($variable)
  }
}
lappend cts_options -max_skew $::env(HIX_CLOCK_SKEW)
set ::env(CTS_ARGS) $cts_options
utl::info FLW 922 "cts_skew.tcl: clock tree skew bound $::env(HIX_CLOCK_SKEW) ps"
