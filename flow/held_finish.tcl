source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] eco_ports.tcl]

# A stage after its held route (flow/held_route.py), which wrote STAGE_held: the antenna check, the stage's
# checkpoint, its extraction and reports. STAGE is 5_route in the ECO and 5_2_repair in the route repair.
set stage $::env(STAGE)
read_corners ${stage}_held
routing_setup
check_antennas -report_file $build/reports/${stage}_antennas.txt
write_checkpoint $stage

# timing on extracted parasitics
annotate_routed $stage
if {$revision eq "eco"} { report_port_slacks routed }
stage_report $stage
