set cluster_mode shift
source flow/cluster/cluster.sdc
