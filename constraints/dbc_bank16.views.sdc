# the bank's timing views are written without a driving cell on the ports, because the model would count
# that cell into every arc, clock pin included
set views_without_driver 1
source [file join [file dirname [info script]] dbc_bank16.func.sdc]
