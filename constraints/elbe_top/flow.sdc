set mode flow
source [file join [file dirname [info script]] elbe_top.sdc]
