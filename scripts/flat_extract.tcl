# Netlist and parasitics of one level for flat timing, written from its
# database: extracted from a routed 6_final.odb, else estimated from the
# stage's placement or global routes.
set odb_file $::env(FLAT_ODB)
set output $::env(FLAT_OUTPUT)
set platform $::env(FLOW_HOME)/platforms/asap7
if { ![file exists $odb_file] } {
  puts "FAIL no database at $odb_file"
  exit 1
}
file mkdir [file dirname $output]
read_db $odb_file
set block [ord::get_db_block]

# netlist without taps and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {SIGNAL CLOCK} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output.v

# parasitics
if { [file tail $odb_file] eq "6_final.odb" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $output.spef
  puts "extracted [file tail $odb_file] with [file tail $platform]/rcx_patterns.rules"
} else {
  # The estimate needs the pin loads, so the slow corner's Liberty is read
  # for every Vt that the database uses.
  set vts [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> suffix] } {
      dict set vts [dict get {SL SLVT L LVT R RVT} $suffix] 1
    }
  }
  foreach vt [dict keys $vts] {
    foreach path [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*] {
      read_liberty $path
    }
  }
  foreach path [glob -nocomplain $platform/lib/NLDM/fakeregfile_*.lib] {
    read_liberty $path
  }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  if { [grt::have_routes] } {
    estimate_parasitics -global_routing -spef_file $output.spef
    puts "estimated [file tail $odb_file] from its global routes"
  } else {
    estimate_parasitics -placement -spef_file $output.spef
    puts "estimated [file tail $odb_file] from its placement"
  }
}
