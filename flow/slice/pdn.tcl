# supply nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# core grid, with the supply pins on the M6 straps for the top to reach from M7
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# banks: M5 straps at a finer pitch across each bank, joined to its M4 rails
define_pdn_grid -name {bank} -voltage_domains {CORE} -macro -cells {fakeregfile_64x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {bank} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {1.0}
add_pdn_connect -grid {bank} -layers {M4 M5}
add_pdn_connect -grid {bank} -layers {M5 M6}
