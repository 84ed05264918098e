set constraint_mode scan
source [file join [file dirname [info script]] orizaba_common.sdc]
