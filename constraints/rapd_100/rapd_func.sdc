# CLOCKS
# clk and csr_clk are divided from one source outside the block with their
# rising edges aligned, so paths between them are timed as ordinary paths.
create_clock -name clk -period 10.0 -waveform {0 5.0} [get_ports clk]
create_clock -name csr_clk -period 20.0 -waveform {0 10.0} [get_ports csr_clk]

# MODE
# Functional mode: scan shift and the reset synchronizer bypass are off.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] rapd_interfaces.sdc]
