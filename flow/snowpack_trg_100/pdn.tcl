# Top power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The met5 straps are the chip grid. They run over the partitions and the
# banks as well as the top's own rows, and they are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
# Space the met4 straps twice as far apart as the met5 straps
# Each one takes three of the seven met4 tracks of a routing cell, and the
# spine's vertical turns overflowed at half this pitch. The drop is far under
# its share either way.
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.28 -offset 27.14
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the partitions' met4 pins to the chip grid
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells trg_channel_100 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {met4 met5}

# Join the banks' met4 rings to the chip grid
define_pdn_grid -name banks -voltage_domains CORE -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {met4 met5}
