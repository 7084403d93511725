# CLOCKS
# clk and csr_clk are divided from one source outside the block with their
# rising edges aligned, so paths between them are timed as ordinary paths.
create_clock -name clk -period 10.0 -waveform {0 5.0} [get_ports clk]
create_clock -name csr_clk -period 20.0 -waveform {0 10.0} [get_ports csr_clk]

# MODE
# Synthesis and layout leave scan_en and test_mode free, so shift paths,
# the scan enable tree and the reset bypass are repaired and held.

source [file join [file dirname [info script]] rapd_interfaces.sdc]

# TEST ENABLES
# scan_en and test_mode are constant in the functional mode and change only
# in a scan test, whose clocks run at 40 ns (mode capture). Timed at 10 ns
# they would take every setup repair, so they get the four clk cycles and
# two csr_clk cycles of the tester's period, as the capture mode times them
# in sign-off. Hold is moved back to the launch edge, counted in the
# capturing clock's cycles.
set test_enables [get_ports {scan_en test_mode}]
set_multicycle_path 4 -setup -from $test_enables -to [get_clocks clk]
set_multicycle_path 3 -hold -end -from $test_enables -to [get_clocks clk]
set_multicycle_path 2 -setup -from $test_enables -to [get_clocks csr_clk]
set_multicycle_path 1 -hold -end -from $test_enables -to [get_clocks csr_clk]
