# fhtx constraints for the block's timing views: functional mode, with no input driver
set ::fhtx_views 1
source [file dirname [info script]]/fhtx_func.sdc
