# ------------------------------------------------------------------
# pdn.tcl: partition power grid with M7 straps as pins
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# ------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------
# M7 is the top layer of the partition. Its straps are the power pins
# that the top joins from M8 and M9.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M7}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12}  -spacing {0.072} -pitch {5.4}  -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4}  -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.096} -pitch {10.8} -offset {2.000}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# The default V6 array puts cuts 34 nm apart, under the 45 nm rule
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078 0.078}

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid {sram} -layers {M4 M5}
