# CLOCKS
# The tester pulses both clocks at the shift period, edges aligned.
create_clock -name clk -period 40.0 -waveform {0 20} [get_ports clk]
create_clock -name csr_clk -period 40.0 -waveform {0 20} [get_ports csr_clk]

# MODE
# Capture between loads: the reset bypass is on and scan_en is left free, so
# both of its edges are timed to the scan flops, the clock gates' test enables
# and the SRAM select gates. Its [0, 5] ns input delay comes from the
# interface constraints.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] rapd_interfaces.sdc]
