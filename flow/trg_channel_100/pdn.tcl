# Channel partition power grid

# Connect every cell's supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build met1 rails and met4 straps
# The straps are the partition's supply pins. The top joins them from met5,
# whose straps cross the partition, so nothing here goes above met4.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met4
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -pitch 5.44 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
