# laypnr: the nets that repair_design's coupling estimate flags (RSZ-9971), in a trial
# that is undone. Reads ::coupling_estimate, sets ::coupling_flags (net and share of
# the supply), ::coupling_unnamed and ::coupling_rates_clocks.

# RSZ-9971 names a net once a session and stays silent when that net is flagged
# again, so a second estimate in one session could pass a flagged net.
if {[info exists ::coupling_estimate_done]} {
  error "the coupling estimate runs once a session"
}
set ::coupling_estimate_done 1

# Estimate at the platform's wire values. Under the extraction rules (the default
# forecast model) the estimate is lower and flags no net of release 1.1-A0.
begin_trial
if {[catch {
  set_estimate_model openroad
  estimate_parasitics -$::coupling_estimate
  tee -quiet -variable coupling_text {repair_design}
} message]} {
  end_trial -undo
  set_estimate_model forecast
  error "repair_design: $message"
}
end_trial -undo
set_estimate_model forecast

# Messages
if {![regexp -line {repair_design: wall} $coupling_text]} {
  error "no summary of repair_design"
}
foreach line [split $coupling_text \n] {
  if {[regexp {RSZ-997[01]} $line]} {
    puts $line
  }
  if {![string match {*RSZ-9971*} $line]} {
    continue
  }
  if {![regexp {could flip (\d+) net\(s\) ahead of set or reset pins: (\S+) may move by ([0-9.]+) of the supply} \
          $line -> count net move]} {
    error "unread RSZ-9971: $line"
  }
  lappend ::coupling_flags $net $move
  incr ::coupling_unnamed [expr {$count - 1}]
}

# repair_design rates nets ahead of set or reset pins and inputs of blocks. Clock
# nets with 139 drivers cut to buf_2 got no flag on release 1.1-A0.
set ::coupling_rates_clocks 0
