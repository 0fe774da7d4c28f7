source flow/settings.tcl
source flow/common.tcl

set out $build/pdn
file mkdir $out

load_checkpoint $build/scan/scan.odb

# SUPPLY NETS
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) both run on the block's VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps run over the whole die and are the block's supply pins.
# TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# SRAM GRID
# Metal5 straps cross each SRAM's Metal4 supply pins. The first VDD strap
# falls on the VDD! pins at the bottom, the later ones on VDDARRAY!.
define_pdn_grid -name sram -macro -cells [list $fifo_macro $table_macro] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $strap_layer]

pdngen

# CHECKS
# Cells are not placed yet, so the grid checker looks at shapes only here,
# and the macros' own pins are checked by their vias.
check_macro_supply
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $out/pdn.odb
