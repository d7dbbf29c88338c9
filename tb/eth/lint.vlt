`verilator_config
// the ddr output models drive Q from both clock edges, which is what the primitive does
lint_off -rule MULTIDRIVEN -file "*/sim/ecp5/ODDRX1F.v"
lint_off -rule MULTIDRIVEN -file "*/rtl/eth/eth_rgmii.sv"
lint_off -rule UNUSEDPARAM -file "*/sim/ecp5/*"
// the fixed-value fields are checked a stage early from the decode, not from its register
lint_off -rule UNUSEDSIGNAL -file "*/rtl/eth/eth_rx_parser.sv" -match "*'at'*"
