read_db $::env(SNAPSHOT_DB)
source [file dirname [info script]]/common.tcl
eco::write_snapshot [eco::snapshot] $::env(SNAPSHOT_OUT)
