set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
define_corners {*}$corners
foreach name $corners {
  set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $name]
  foreach path [concat $::env($libraries) $::env(ECO_LIBS_$name)] {
    read_liberty -corner $name $path
  }
}
read_db $::env(ECO_ODB)

# The constraints take the mode and the corner's own port figures as sign-off
# sets them. The parasitics are read again after them, so that the output
# load is timed.
foreach name $corners {
  read_spef -corner $name $::env(ECO_SPEF)
}
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
source $::env(ECO_CONSTRAINTS)
foreach name $corners {
  read_spef -corner $name $::env(ECO_SPEF)
}
