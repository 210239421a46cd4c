# Global route

source flow/setup.tcl
read_timing_views
read_db $::env(IN_ODB)
read_sdc $::env(FLOW_SDC)
source flow/rc.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# Reserve room for pin access on met1, where the cells' pins and rails lie
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2-met4 0.2

# Route
global_route -allow_congestion -verbose -congestion_report_file $::env(OUT_DIR)/4_congestion.rpt
write_guides $::env(OUT_DIR)/4_groute.guide

# Report timing on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $::env(OUT_DIR)/4_groute_paths.txt

write_db $::env(OUT_DIR)/4_groute.odb
