set mode mbist
source [file join [file dirname [info script]] elbe_top.sdc]
