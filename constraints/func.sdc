set mode func
source constraints/lomond_pcp.sdc
