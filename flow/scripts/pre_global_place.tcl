# Lane, correlation and correction registers go to their sites first
set ::slice_step place
source $::env(SLICE_PLACE_TCL)
