set mode mbist
source [file join [file dirname [info script]] channel_pair.sdc]
