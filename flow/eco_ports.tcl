# ECO: the worst path of each moved port group at the slow corner against the ECO's budgets, printed as
# "eco:" lines and reported in full in reports/eco_ports_STAGE.txt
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
}
