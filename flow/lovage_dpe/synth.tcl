# Top synthesis with the partition as a black box

yosys -import
source flow/lovage_dpe/setup.tcl
read_verilog -lib $hardened_rtl
source flow/lib/synth.tcl
