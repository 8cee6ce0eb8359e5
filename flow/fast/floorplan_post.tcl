set here [file dirname [info script]]
source $here/../spares.tcl
source $here/bank.tcl
bank::create
