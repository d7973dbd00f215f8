# ------------------------------------------------------------------
# pdn.tcl: top-level grid, M8 across the partitions
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# ------------------------------------------------------------------
# Channel grid
# ------------------------------------------------------------------
# M5 to M7 straps stay in the channels, because the partitions
# obstruct M1 to M7. M8 runs over everything and is the top's pin.
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M8}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12}  -spacing {0.072} -pitch {10.8} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {10.8} -offset {0.513}
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {0.096} -pitch {21.6} -offset {2.000}
add_pdn_stripe -grid {top} -layer {M8} -width {1.6}   -spacing {1.6}   -pitch {21.6} -offset {4.000}
add_pdn_connect -grid {top} -layers {M1 M2} -cut_pitch {1.08 1.08}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}

# The default V6 array puts cuts 34 nm apart, under the 45 nm rule
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {top} -layers {M7 M8}

# ------------------------------------------------------------------
# Partition grid
# ------------------------------------------------------------------
# The partitions' M7 straps are their supply pins, reached from M8
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [lsearch -exact $partition_masters [$master getName]] < 0 } {
    lappend partition_masters [$master getName]
  }
}
define_pdn_grid -name {partitions} -voltage_domains {CORE} -macro \
  -cells $partition_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid {partitions} -layers {M7 M8}
