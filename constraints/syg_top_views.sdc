# Troon-SYG top, timing views

set mode func
set with_drivers 0
source constraints/syg_top.sdc
