t3: a fence for the FFT engine
==============================

This trial put the FFT engine into an exclusive region over the banks, so that the placer
could not draw it towards the write pins. Placement then missed timing by far, with a WNS
of -7.1 ns, against +1.01 ns without the fence (t2).

The failing paths were not analysed further and the congestion was not measured. We
dropped the fence and tried a density limit over the channel instead (t3b), which leaves
the placer free to place the engine next to its neighbours. Only the figure above was
kept from this run.
