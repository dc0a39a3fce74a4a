source [file join [file dirname [info script]] repair.tcl]

# ECO: the worst path of each port group with an ECO budget at the slow corner, and the worst hold path of
# its clk inputs at the fast one, printed as "eco:" lines and reported in full in reports/eco_ports_STAGE.txt
proc report_port_slacks {stage} {
  set file $::build/reports/eco_ports_$stage.txt
  close [open $file w]
  foreach {label ports direction} {
    acq_inputs {acq_valid acq_last acq_data[*]} -from
    acq_ready acq_ready -to
    disp_ready disp_ready -from
    disp_outputs {disp_valid disp_last disp_data[*]} -to
  } {
    set path [find_timing_paths $direction [get_ports $ports] -path_delay max -corner slow -group_path_count 1]
    puts [format "eco: %-8s %-13s slack %7.3f ns  %s to %s" $stage $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks $direction [get_ports $ports] -path_delay max -corner slow -fields {slew cap fanout} -digits 3 >> $file
  }
  set path [find_timing_paths -from [get_ports $::clk_hold_ports] -path_delay min -corner fast -group_path_count 1]
  puts [format "eco: %-8s %-13s slack %7.3f ns  %s to %s" $stage clk_hold [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -from [get_ports $::clk_hold_ports] -path_delay min -corner fast -fields {slew cap fanout} \
    -digits 3 >> $file
}
