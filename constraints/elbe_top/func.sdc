set mode func
source [file join [file dirname [info script]] elbe_top.sdc]
