Clock tree, global route and shift-mode hold
============================================

The first runs to GDS (16 CORDIC iterations) decided three things.

Clock tree
----------

Separate trees for each channel tap and each gated net, with the SRAM clock pins hung afterwards on
the nearest free-running leaf, spread the arrivals from 2.95 to 4.77 ns. No free-running leaf runs
along the north band, so SRAM pins landed up to 1,078 um from a leaf and 2.2 ns early. The tree is
now one trunk of fifteen clkbuf_16 cells along the south band with a tap at each of the eight
channels, every sink (SRAM clock pins included) on its nearest tap, and the builder bounded at
0.2 ns of skew below the taps.

================================  ===========  ==========
skew on the routed layout          before       after
================================  ===========  ==========
own check, ss                      3.07 ns      0.434 ns
================================  ===========  ==========

A bound of 0.4 ns gave 0.534 ns routed, 0.3 ns gave 0.51 to 0.59 ns, and 0.2 ns gave 0.40 to 0.48 ns.

Global route
------------

With the stock settings 28 to 32 edges overflowed, first in the centre of the south band and then at
the mouth of the channel between B3 and the hold bank (met2, up to 57 edges). Placement density went
from 0.55 to 0.45, a 20 um soft keep-out band now runs under each macro with each channel keep-out
starting in it, and the routing reserve is 0.1 on met1 and met3 and 0 on met2 and met4. The last
three full runs ended global route with no overflow and detailed route with no violation.

Hold in shift mode
------------------

Sign-off found hold at -2.456 ns on 146 endpoints in shift mode, from u_bridge.request to
request_sync.first_stage, since the shift constraints time clk and pclk as one source and the pclk
tree had 1.10 ns of latency against 4.27 ns for clk. The flow now times those paths, and three delay
cells at the pclk root bring its latency to 4.21 ns against 4.18 ns. Shift hold is then +0.109 ns
at ff and +0.506 ns at ss.

The layout at 16 iterations ended with these figures.

=====================  ===========
figure                 value
=====================  ===========
setup WNS, ss          +0.708 ns
hold WNS, ff           +0.112 ns
overflow               0
DRC                    0
placed cells           35,053
=====================  ===========
