# supply nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# spine: rails and straps as in the slice, then M7 over the whole die, and
# M8 and M9 meshes whose straps carry the bumps, each rail on a 40 um grid
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.48} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {18.4} -pitch {40.0} -offset {10.0}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {18.4} -pitch {40.0} -offset {10.0}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# Cut pitches above M6 keep pdngen's via arrays within the deck's spacing
# rules, which its defaults break.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {core} -layers {M7 M8} -cut_pitch {0.114}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114}

# slices: M7 straps land on their M6 supply pins
define_pdn_grid -name {slice} -voltage_domains {CORE} -macro -cells {wcg_slice}
add_pdn_connect -grid {slice} -layers {M6 M7} -cut_pitch {0.078}

# SRAMs: M5 straps across each macro, joined to its M4 rails
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {sram} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {1.0}
add_pdn_connect -grid {sram} -layers {M4 M5}
add_pdn_connect -grid {sram} -layers {M5 M6}
