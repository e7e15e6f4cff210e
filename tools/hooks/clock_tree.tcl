# laypnr: build the latency set on clock pins (the SRAMs' lead) as skew
lappend clock_tree_options -latency_as_skew
