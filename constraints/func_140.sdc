# 140 MHz GRADE
set clk_dmap_period 7.142
source [file join [file dirname [info script]] func.sdc]
