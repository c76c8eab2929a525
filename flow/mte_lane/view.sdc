# Lane constraints for its timing views

# Leave out drivers, which write_timing_model would count into every arc, and keep scan free
set ::lane_view 1
set ::scan_free 1
source flow/mte_lane/func.sdc
