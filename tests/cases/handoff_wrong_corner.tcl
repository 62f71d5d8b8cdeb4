# The FF timing models are the SS ones, as a hand-off that copied one corner's
# model under every corner's name would carry. Only the cluster is read, whose
# models pass without this case.
set levels {cluster}
foreach side {late early} {
  set liberty(cluster,fast,$side) $liberty(cluster,slow,$side)
}
puts "case: the cluster's SS models read as its FF models"
