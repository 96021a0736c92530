# CHAINS
# Chains 0 to 7 shift the switched flops, 8 the always-on flops on clk, 9 those on hclk.
set scan_core_chains 8
set scan_aon_chain 8
set scan_fabric_chain 9

# SCAN TWINS
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
