# CLOCKS
# Both clocks shift at 25 MHz from the tester, edges aligned.
create_clock -name clk -period 40.0 -waveform {0 20} [get_ports clk]
create_clock -name csr_clk -period 40.0 -waveform {0 20} [get_ports csr_clk]

# MODE
# Scan shift: every flop takes its scan input and the tester drives the
# resets straight through the synchronizer bypass.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] rapd_interfaces.sdc]
