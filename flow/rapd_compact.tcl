# COMPACT DERIVATIVE
# Read after flow/settings.tcl. Release 1.1's function and clocks on a
# shorter outline with r12's north edge, pins and met5 straps.

# FLOORPLAN
# r12's height less 13 met5 pitches of 27.6 um, so the straps keep r12's
# places from the north edge and from the south edge alike.
set floorplan(die_height) 1396.90      ;# um, 1755.70 - 13 x 27.6
set floorplan(aspect) 1.634            ;# 2282.41 / 1396.90
set floorplan(met5_pitches_cut) 13
set floorplan(utilisation) 0.57        ;# synthesized cells and macros over the core
set floorplan(min_band) 300.0          ;# um of rows above the banks

# POWER GRID
# r12's met4 pitch of 41.4 um. Each strap over the band carries about twice
# r12's current, which its 0.03% drop leaves room for against the 1.5% share;
# a finer pitch would take more met4 tracks from a band twice as dense. At
# that pitch the straps take 273 of the band's 2,459 met4 tracks (a track
# counts when a minimum wire on it would break the spacing to a strap), as
# in r12, whose band routed clean; the bound holds the derivative to r12's
# share.
set pdn(met4_track_share) 0.112        ;# at most this share of the band's met4 tracks taken by straps

# CLOCK TREE
set cts(clone_registers) 200           ;# registers behind one clock gate at most
set cts(root_fixed) 1                  ;# root buffer held at its pin while the tree is built
set cts(buffers) {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Layout d4 put the clk sinks under the banks' top edge on a second root: the
# mean clk arrival at ss fell by 0.5 ns, but the capturing branches then
# came earlier than the launching ones on the bank read paths, and setup
# fell to +0.62 ns at sign-off, more than half of r12's margin. It stays off.
set cts(channel_root) 0                ;# sinks under the banks' top edge on a second root
