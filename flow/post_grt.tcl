source [file dirname [info script]]/stage_report.tcl
stage_report 5_grt
