set cpr_mode func
source constraints/cpr_top.sdc
