# CLOCKS
# clk and csr_clk are divided from one source outside the block with their
# rising edges aligned, so paths between them are timed as ordinary paths.
create_clock -name clk -period 12.5 -waveform {0 6.25} [get_ports clk]
create_clock -name csr_clk -period 25.0 -waveform {0 12.5} [get_ports csr_clk]

# MODE
# Synthesis and layout leave scan_en and test_mode free, so shift paths,
# the scan enable tree and the reset bypass are repaired at the functional
# clocks. Sign-off holds them by case analysis in each mode.

source [file join [file dirname [info script]] rapd_interfaces.sdc]
