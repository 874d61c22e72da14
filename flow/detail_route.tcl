# Detailed routing

read_db $::env(RESULTS)/5_1_global_route.odb
source flow/corners.tcl
source flow/placement_setup.tcl

set block [ord::get_db_block]
set overflow [[odb::dbIntProperty_find $block global_route_overflow] getValue]
if {$overflow != 0} {
  error "detail route: global route left an overflow of $overflow"
}

# The router's last iteration is capped, so a run that does not converge
# stops with its violations reported instead of running for hours
detailed_route \
  -output_drc $::env(REPORTS)/5_2_detail_route_drc.rpt \
  -output_maze $::env(RESULTS)/5_2_detail_route_maze.log \
  -droute_end_iter 30 \
  -drc_report_iter_step 5 \
  -verbose 1

set violations [detailed_route_num_drvs]
check_antennas -report_file $::env(REPORTS)/5_2_detail_route_antennas.rpt

write_db $::env(RESULTS)/5_2_detail_route.odb

set summary [open $::env(REPORTS)/5_2_detail_route_summary.rpt w]
puts $summary "router_violations $violations"
close $summary
puts "detail route: $violations violations left"
