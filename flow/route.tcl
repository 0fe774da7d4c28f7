source flow/settings.tcl
source flow/common.tcl

set out $build/route
file mkdir $out

set ::clock_tree_built 1
load_checkpoint $build/grt/grt.odb
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![grt::have_routes]} {
    utl::error FLW 70 "grt.odb carries no global route"
}

# FILL
# Plain fill cells only. The kit's decap cells can break Metal1 spacing,
# and fill placed before routing leaves the router nothing to avoid later.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
set route_options [list -output_drc $out/drc.rpt \
    -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options

# Antennas that the detours made are repaired, and the touched nets routed
# again. The fill makes way for the diodes and is placed again after them.
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas $antenna_diode -iterations 3 -ratio_margin $antenna_margin
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_options
}
check_antennas -report_file $out/antennas.rpt

write_db $out/route.odb
