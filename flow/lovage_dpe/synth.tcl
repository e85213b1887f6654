# Top synthesis with the partition as a black box

yosys -import
source flow/lovage_dpe/setup.tcl
read_verilog -lib $hardened_rtl

# The top's small memories (the distributor's four-entry queue) and its case
# tables (log2 and exp2) become plain registers and logic ahead of the
# generic synthesis, which would otherwise fold the queue's read pointer and
# the tables' address and data registers into memory ports and bring them back
# under new names. Every register then keeps its RTL name, which the
# comparison of the final netlist with the RTL matches registers by.
rename synth generic_synth
proc synth {args} {
    yosys proc -norom
    yosys memory -nordff
    generic_synth {*}$args
}

source flow/lib/synth.tcl
