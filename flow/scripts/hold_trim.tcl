# Hold buffers taken off failing setup paths, where hold allows
# The tree's estimate puts some port registers' clocks later than routing does, so the hold repair
# before routing pads their input paths by more than the routed clock needs, at a setup cost three
# times the padding's hold value. On each end that fails setup, we take out the repair's hold
# buffers that drive that end alone, as many as its hold slack at the fast corner pays for with
# HIX_HOLD_TRIM_MARGIN to spare. Each buffer's fast delay is taken as its slow delay over
# HIX_HOLD_TRIM_RATIO, which is below the ratio of these cells. The nets of the removed buffers are
# left in ::hix_trim_nets for routing.

set trim_margin [expr {[info exists ::env(HIX_HOLD_TRIM_MARGIN)] ? $::env(HIX_HOLD_TRIM_MARGIN) : 10}]
set trim_ratio [expr {[info exists ::env(HIX_HOLD_TRIM_RATIO)] ? $::env(HIX_HOLD_TRIM_RATIO) : 2.2}]
set trim_block [ord::get_db_block]
set ::hix_trim_nets {}

set trim_names {}
set trim_ends 0
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 2000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  set hold_path [lindex [find_timing_paths -path_delay min -to $end] 0]
  if {$hold_path eq ""} {
    continue
  }
  set hold_ps [get_property $hold_path slack]
  set budget [expr {$hold_ps - $trim_margin}]

  # the path's hold buffers that drive only the next cell on it, with their slow delays
  set previous ""
  set candidates {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set inst_name [get_full_name [get_property $pin instance]]
      set inst [$trim_block findInst $inst_name]
      if {$inst ne "NULL" && [string match hold* $inst_name] && [string match BUF* [[$inst getMaster] getName]]
          && [llength [[[$inst findITerm Y] getNet] getITerms]] == 2 && $previous ne ""} {
        lappend candidates [list $inst_name [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }

  set removed 0
  foreach candidate $candidates {
    lassign $candidate inst_name slow_ps
    set fast_ps [expr {$slow_ps / $trim_ratio}]
    if {$fast_ps > $budget || $inst_name in $trim_names} {
      continue
    }
    set budget [expr {$budget - $fast_ps}]
    lappend trim_names $inst_name
    incr removed
  }
  if {$removed > 0} {
    incr trim_ends
  }
}

# remove_buffers with no names strips every buffer, so it is called only with names.
if {[llength $trim_names]} {
  foreach inst_name $trim_names {
    set inst [$trim_block findInst $inst_name]
    foreach term {A Y} {
      lappend ::hix_trim_nets [[[$inst findITerm $term] getNet] getName]
    }
  }
  remove_buffers {*}$trim_names
}
utl::info FLW 943 "hold_trim.tcl: [llength $trim_names] hold buffers taken off $trim_ends failing ends (hold kept above $trim_margin ps at the fast corner)"
