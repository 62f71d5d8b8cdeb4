# The register behind the cluster's pwr_ack keeps its state through reset.
cut_register_reset pwr_ack
