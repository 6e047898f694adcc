# Global route

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_3_place
load_timing

set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
set_global_routing_layer_adjustment $SIGNAL_LAYERS $LAYER_ADJUSTMENT

# Keep going past overflow, so that the congestion map shows where it lies
global_route -allow_congestion -congestion_report_file [stage_path 6_groute.congestion.rpt] -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
set summary [open [stage_path 6_groute.summary] w]
puts $summary "wns_ps [format %.1f [worst_slack -max]]"
puts $summary "tns_ps [format %.1f [total_negative_slack -max]]"
close $summary

save_stage 6_groute
