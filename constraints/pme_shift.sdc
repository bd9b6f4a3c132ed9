set pme_mode shift
source [file join [file dirname [info script]] pme.sdc]
