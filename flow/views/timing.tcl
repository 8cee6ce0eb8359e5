# With several corners loaded, a model can take the slow corner's figures,
# which hide hold misses at the top, so a session writes one corner.
if {[llength $::env(CORNERS)] != 1} {
  error "timing views: one corner a session, not $::env(CORNERS)"
}
source [file dirname [info script]]/load.tcl
set design [[ord::get_db_block] getName]
set corner $::env(CORNERS)
read_spef $::env(VIEWS_OUT)/$design.spef
read_sdc $::env(VIEWS_TIMING_SDC)

write_timing_model -library_name ${design}_$corner $::env(VIEWS_OUT)/${design}_$corner.lib
