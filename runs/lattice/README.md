# Earlier start, fed from a bump lattice

These records belong to the first full-size start of the packet buffer (port clock 800 ps, core and bypass clocks
1000 ps), judged with each supply fed from a 50 um bump lattice of 16 um pads on M6 through signoff's
`power.sources`. On the 118 um die that gave four pads a net, each reaching three M6 straps of its net. The start
read 211.30 mV of combined drop (30.2% of VDD), worst at a corner 47 um from the nearest VSS pad, with every standard
cell above 5%. Most of that was lateral spreading from four points a net, which is the top level's share of the
chip's drop budget and not the block's.

The start was replaced for two reasons. The block is now fed over its own M6 pins, as the stock grid promotes them,
which is also what signoff's drop analysis does when no sources are given. And the port clock's own setup group
ended at 86.8 ps, 10.8% of its period, above the 5 to 10% window; the new start runs the port clock at 760 ps.

The figures here were measured under the lattice and are not comparable with the new start's.
