`verilator_config
// the board reset releases the swap state through a reset synchronizer in the sram domain
// and is a plain synchronous level in the core domain
lint_off -rule SYNCASYNCNET -file "*/rtl/hist/hist_unit.sv"
lint_off -rule UNUSEDPARAM -file "*/rtl/eth/eth_pkg.sv"
// the primitive models: the ddr output drives its pin from both clock edges
lint_off -rule UNUSEDPARAM -file "*/sim/ecp5/*"
lint_off -rule WIDTHEXPAND -file "*/sim/ecp5/TRELLIS_IO.v"
lint_off -rule MULTIDRIVEN -file "*/sim/ecp5/ODDRX1F.v"
lint_off -rule MULTIDRIVEN -file "*/rtl/sram/sram_interface.sv"
lint_off -rule MULTIDRIVEN -file "*/rtl/sram/sram_pins.sv"
lint_off -rule UNUSEDPARAM -file "*/rtl/common/pet_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/common/pet_pkg.sv"
