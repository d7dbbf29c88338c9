`verilator_config
lint_off -rule UNUSEDPARAM -file "*/pet_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/pet_pkg.sv"
lint_off -file "*/cells_bb.v"
lint_off -rule PINCONNECTEMPTY
lint_off -rule UNUSEDSIGNAL -file "*/lane_fifo.sv" -match "*[69:56]*"
