set pme_mode func
source [file join [file dirname [info script]] pme.sdc]
