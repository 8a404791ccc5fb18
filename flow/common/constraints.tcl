# The functional SDC with scan_en free. Shift paths need hold repair too, so the
# flow times them at the functional clock. Their setup belongs to the 10 ns shift
# clock, which sign-off times in its own mode, so the flow leaves it out.
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports $scan_enable]
set_false_path -setup -from [get_ports $scan_enable]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
