set views_without_driver 1
source [file join [file dirname [info script]] dbc_bank16.func.sdc]
