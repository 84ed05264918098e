set constraint_mode bist
source [file join [file dirname [info script]] orizaba_common.sdc]
