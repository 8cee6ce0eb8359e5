source [file dirname [info script]]/load.tcl
set design [[ord::get_db_block] getName]
read_spef $::env(VIEWS_OUT)/$design.spef

# Port budgets count from the mean clock arrival of the routed tree, which
# the constraints look up only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc $::env(VIEWS_OUT)/$design.$::env(VIEWS_MODE).sdc
