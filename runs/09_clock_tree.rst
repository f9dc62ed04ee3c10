Clock tree for release 1.2
==========================

Release 1.2 gates each SRAM port's clock (commit 973f156) and needs a shorter core clock tree. The
tree of release 1.1 put ``clk`` at 4.13 ns at ss on average and 4.53 ns at the latest sink, with
the trunk's buffers moved up to 500 um off their line by the tree builder. The trials below were
taken to the database with the tree, from the placement of the gated RTL, and judged with ``make
clock-levels`` (placement-based parasitics at ss, so about 0.1 ns above sign-off's extracted
figure) before any layout was routed. The RTL and the placement are the same in every trial.

========================================================  ===========  ===========  ==========
Tree                                                      mean (ns)    latest (ns)  spread (ns)
========================================================  ===========  ===========  ==========
release 1.1's flow: trunk, builder balances all sinks     3.99         4.16         0.23
trunk fixed, builder on the tap nets and every gated net  4.32         5.34         2.63
trunk fixed, gates copied to clusters, builder on taps    3.82         4.40         1.45
six cells a sink, buffers in the trunk                    3.40         3.93         0.98
six cells a sink, inverters at trunk levels 2 and 3       2.93         3.45         0.95
as above, tap cells far from the line kept small          2.95         3.34         0.83
level 3 split, leaves and branch cells sized (kept)       2.95         3.17         0.57
========================================================  ===========  ===========  ==========

The stock tree is balanced but 16 levels deep: it buffered the trunk again with pairs of
inverters, reached the taps at about 2.3 ns, and padded every branch to the slowest gated one.
Fixing the trunk and listing the tap and gated nets gave each gate's net a tree of its own, deep
where a gate's sinks spread over the die (the mapper's four group gates drive 430 to 475 registers
each over 2.5 mm). Copying the gates to clusters of their sinks removed that depth, but the tree
builder then padded the tap nets with weak cells (``clkbuf_1``, ``inv_2``) and balanced the eight
taps only within each.

At ss a ``clkbuf_16`` takes about 0.44 ns whatever its load, so the latency follows the number of
cells on the way far more than the wire. The kept tree therefore has six: two roots, two trunk
levels, the taps, a branch cell and a leaf buffer. An unbuffered trunk of ``clkbuf_16`` cells put
the taps at 2.57 ns, inverters at its two middle levels at 2.10 ns. With those, the spread came
from the loads: a tap cell over 17 branch cells and long wires up a channel ran 0.70 ns where
others ran 0.45 ns, and a gate over one leaf passed its edge in 0.16 ns. Splitting the level above
the taps (one inverter had driven 32 tap cells), limiting tap cells far from the trunk line to 3
branch cells, and then sizing each leaf and branch cell, delay cells included, towards the mean
arrival closed most of it. Sizing towards the mean by arrival alone, or towards a common stage
delay, did not converge: a smaller cell over few loads is faster, not slower, at ss, and an
upsized leaf slows its gate.

Placement kept 7,410 timing-driven buffers in release 1.1. With ``GPL_KEEP_OVERFLOW = 0`` it keeps
none, repair after placement adds 2,419 for slew and capacitance and the repair after the tree
4,046 for setup, and the layout has 35,005 cells against 37,508. A trial of ``repair_timing
-recover_power`` after the tree upsized 7,620 cells for hold and stopped global routing with an
error, and was dropped.

Level by level, on the kept tree (``make clock-levels``, commit 216c68d):

.. code-block:: text

   level  1 free      2 0.719 0.719 0.719 2.0 clkbuf_16 2
   level  2 free      2 1.269 1.304 1.339 5.5 clkinv_16 2
   level  3 free      9 1.641 1.706 1.825 9.3 clkinv_16 9
   level  4 free     75 1.988 2.107 2.316 7.7 clkbuf_16 75
   level  5 free     50 2.342 2.521 2.724 3.9 clkbuf_1 7 clkbuf_4 24 clkdlybuf4s15_1 9 ...
   level  5 gated   453 2.298 2.525 2.823 3.7 sdlclkp_4 287 sdlclkp_1 86 sdlclkp_2 80
   level  6 free    147 2.794 2.935 3.160 5.3 clkbuf_4 81 clkdlybuf4s15_1 17 clkbuf_8 17 ...
   level  6 gated  1234 2.601 2.936 3.167 6.4 clkbuf_8 304 clkbuf_4 645 clkdlybuf4s15_1 134 ...
   sink register free   6   638 2.794 2.930 3.160
   sink register gated  6  6636 2.602 2.947 3.167
   sink macro    gated  6    18 2.763 2.886 2.951
   slew at sinks: max 0.220, mean 0.129, over 0.25: 0
   clock clk: 7292 sinks, arrival mean 2.946, min 2.602, max 3.167

The columns are the level below the port, the branch kind, the number of cells, the arrival at
their outputs (minimum, mean, maximum, ns), the mean fanout and the cells used.
