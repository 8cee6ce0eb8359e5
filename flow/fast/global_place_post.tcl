set here [file dirname [info script]]
source $here/../check_constraints.tcl
source $here/bank.tcl
bank::join
