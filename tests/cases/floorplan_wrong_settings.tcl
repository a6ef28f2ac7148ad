set utilization 0.52
set max_layer M6
set scan_chains 8
