# synthesis and layout time mission and bist paths together and leave the test controls free,
# so that hold repair also covers the shift paths
set pme_mode layout
source [file join [file dirname [info script]] pme_slice.sdc]
