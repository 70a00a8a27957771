set cpr_mode shift
source constraints/cpr_top.sdc
