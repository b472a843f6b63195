# Before detailed routing

# V1 keep-out around the clock gates' own cuts (v1_keepout.tcl)
source [file join [file dirname [info script]] v1_keepout.tcl]
::v1_keepout $::env(V1_KEEPOUT_MASTERS) 0.030
