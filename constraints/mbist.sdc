set mode mbist
source constraints/lomond_pcp.sdc
