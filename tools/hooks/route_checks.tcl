check_wiring
detailed_route -check_only -output_drc $::flow_dir/reports/route_drc_check.rpt
