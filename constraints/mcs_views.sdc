# the block's timing views take the functional constraints without the input drivers, which a model would
# count into every arc; the parent design drives the ports itself
set port_drivers 0
source [file join [file dirname [info script]] mcs_func.sdc]
