# One corner a session, with the mode and role set as sign-off sets them, so
# that the flit hold figure is the corner's own.
set corner $::env(REPORT_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach path $::env($libraries) {
  read_liberty $path
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
read_liberty $::env(SLICE_VIEWS)/wcg_slice_$corner.lib
read_db $::env(RESULTS_DIR)/6_final.odb

# The parasitics are read again after the constraints, so that the output
# load is timed.
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef $spef
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
read_spef $spef
