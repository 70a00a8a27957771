# func timing with scan_en left free, so that repair also sees the shift paths and their hold
set cpr_mode flow
source constraints/cpr_top.sdc
