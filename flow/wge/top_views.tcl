# the engine's own abstract and timing views for the cluster, one corner per session
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(TOP_DATABASE)
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

write_timing_model -library_name wge_$corner $::env(TOP_VIEWS)/wge_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEWS)/wge.lef
}
