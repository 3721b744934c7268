# shift mode is that of 1.2 GHz: 100 MHz and the same budgets
source [file join [file dirname [info script]] shift.sdc]
