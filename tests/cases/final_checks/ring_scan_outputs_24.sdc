# Deliberate bad case for the scan-ports check: the top's ring scan output
# named as chain 24, while the chain maps beside it end chain 27 on cfg_clk.
set ring_scan_outputs [get_ports {scan_out[1] scan_out[4] scan_out[7] scan_out[10] scan_out[13] scan_out[16] scan_out[19] scan_out[22] scan_out[24]}]
