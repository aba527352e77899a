# under --no-guess the run ends with the layout tool's own checks; of these, keep the clocks and the timed
# ends, since cells are not legal before detailed placement
check_run {clocked timed}
source flow/check.tcl
