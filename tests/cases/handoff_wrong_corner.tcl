# The FF timing model is the SS one, as a hand-off that copied one corner's
# model under every corner's name would carry. Only the cluster is read, whose
# models pass without this case.
set levels {cluster}
set liberty(cluster,fast) $liberty(cluster,slow)
puts "case: the cluster's SS model read as its FF model"
