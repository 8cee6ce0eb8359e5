source [file dirname [info script]]/bank.tcl
bank::join
