# The register behind the tile's n_out_valid[0] keeps its state through reset.
cut_register_reset {n_out_valid[0]}
