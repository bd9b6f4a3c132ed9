set pme_mode mbist
source [file join [file dirname [info script]] pme.sdc]
