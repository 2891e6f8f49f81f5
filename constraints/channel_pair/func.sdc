set mode func
source [file join [file dirname [info script]] channel_pair.sdc]
