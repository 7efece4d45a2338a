set mode flow
source constraints/lomond_pcp.sdc
