# Power grid of the MLSD

source flow/config.tcl
set_thread_count $threads

read_db $build_dir/floorplan.odb

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps stand 3.6 um apart for each rail, so at least two of each cross
# every 8.36 um bank and reach its M4 supply bars.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.6 -offset 0.3 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0 -snap_to_grid
# M8 and M9 carry only power. Every 16 um bump pad covers two or three M9 straps of
# its rail.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 5.0 -offset 2.0 -snap_to_grid
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 5.0 -offset 2.0 -snap_to_grid

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen puts V6 cuts 34 nm apart, under the 45 nm that the deck wants.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays on 1.6 um straps break the GDS rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks
# A bank draws about 10 mA a rail through two-cut V4 and V5 vias, so the
# straps over it stand two to four times as close as in the core, and the
# bank reaches M8 on its own M5 to M7 straps.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $macro_name \
  -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3 -snap_to_grid
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513 -snap_to_grid
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.128 -pitch 4.0 -offset 1.0 -snap_to_grid
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
