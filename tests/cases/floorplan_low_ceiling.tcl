# Flow settings with a utilization ceiling under that of the bad-orientation
# layout (34.6%), which the floorplan check must reject
source flow/config.tcl
set UTILIZATION_MAX 0.30
