set mode shift
source [file join [file dirname [info script]] elbe_top.sdc]
