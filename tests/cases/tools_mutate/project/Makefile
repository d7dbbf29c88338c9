compile:
	mkdir -p build
	iverilog -g2012 -o build/counter_tb rtl/counter.sv tb/counter_tb.sv

run: compile
	vvp -n build/counter_tb

elaborate:
	mkdir -p build
	iverilog -g2012 -o build/counter rtl/counter.sv
