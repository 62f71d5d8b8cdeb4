set cluster_mode off
source flow/cluster/cluster.sdc
