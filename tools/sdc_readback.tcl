# the run ends on the clocks alone, so that a timing miss of the layout does not fail the read-back, while
# --no-guess still stops at every name that matches nothing
check_run clocked
source flow/sdc_readback.tcl
