set cluster_mode func
source flow/cluster/cluster.sdc
