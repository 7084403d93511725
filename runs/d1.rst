d1: the compact derivative's first layout
=========================================

d1 is the first layout of the compact derivative: the 80 MHz netlist of the patched RTL
on a die of 2,282.41 x 1,396.90 um, r12's outline less 13 met5 pitches of 27.6 um, with
the flow's stages and the derivative's floorplan script (``flow/compact_floorplan.tcl``)
and settings (``flow/rapd_compact.tcl``). It ran the flow's clock tree stage unchanged.

Floorplan
---------

The macro rows are r12's. Row 2 sits on the south edge and row 1 above its channel, so
every macro lands at r12's place measured from the south edge, and only the north band
is shorter::

   FLOORPLAN die 2282.410 x 1396.900 um (1.6339:1), core (10.120 19.040) to (2272.400 1384.480), 502 rows
   FLOORPLAN core 3089008 um2, starting utilisation 57.0% (target 57%)
   FLOORPLAN channel 106.2 um, north band 348.7 um
   FLOORPLAN north band 788812 um2, 28.5% of it the synthesized cells
   FLOORPLAN 228 pins on met2, north edge, pitch 9.20 um, from x 97.29 to 2185.69
   GRID vccd1 met5 straps: 49, width 1.60 um, pitch 27.60 um, first centre y 32.84 um

The pins and the first strap are where r12 has them (r12: 62 straps a net). Placement
put the interface logic under its pins, the lanes, crossbar and twiddle table over the
banks and correlator, peak and cancel to the east, as in r12, over 1,700 um of the
band's width. The band over bank 0 holds little, since the stream input's logic is
small. The placement's global route counted 1,561 congested gcell edges, against
r12's 1,870, and placement read +1.333 ns (r12: +1.271 ns).

Clock tree
----------

The tree came out 1.7 ns later than r12's::

   d1   CTS-0901 clk latency 5665.7 - 5731.4 ps, skew 65.7 ps
   r12  CTS-0901 clk latency 4020.3 - 4073.2 ps, skew 52.9 ps

In the clock report the ``clk`` tree had 604 cells in 20 levels (r12: 488 in 15). The
engine's gate clocks 1,194 registers spread over the band's width, along the channel
and beside bank 0, and its tree was 11 levels deep. Every other branch was balanced to
it. The tree builder also moved the root buffer from under the pin (410, 1,374) to the
middle of the sinks (1,253, 1,042) and buffered the port's wire to it, so four single
cells took 1.6 ns before the first branch.

With ``clk`` 5.7 ns late against 1.8 ns for ``csr_clk``, the flow's paths from
``test_mode`` to the ``csr_clk`` registers missed by up to 0.89 ns after the tree. Sign-off
holds ``test_mode`` at 0 in mode func and times it at 40 ns in capture, so these are the
flow's paths only, but the skew between the clocks is real.

::

   STAGE place setup_wns_ns 1.333 setup_tns_ns 0.00 hold_wns_ns 0.108
   STAGE cts setup_wns_ns -0.889 setup_tns_ns -31.10 hold_wns_ns 0.101
   ROUTE violations 0, antenna nets 0
   STAGE eco setup_wns_ns -0.712 setup_tns_ns -16.55 hold_wns_ns 0.106

Fix
---

The floorplan stays. The tree stage gets a script of its own (``flow/compact_cts.tcl``)
that shares each large clock gate's registers among copies of the gate by region (run d2).
