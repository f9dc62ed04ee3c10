Run 13: RTL forms and tree for 10 ns
=====================================

Run 12 showed release 1.2's RTL meeting 10 ns at sign-off by 0.2 to 0.6 ns on the classes that
bind. Run 13 changed the RTL of those classes without changing any register that the function
sees in any cycle, rebuilt the clock tree's sizing, and laid the result out at commit 6064e61 with
``make final THREADS=8``. Sign-off's timing checks then ran on that layout
(``--only slack,clocks,electrical,sdc,constrained,exceptions``), with the project's skew,
utilization and pin checks and the stream comparison against release 1.2's netlist.

Changes
-------

=============================  ==========  =========================================================
class                          commits     change
=============================  ==========  =========================================================
mapper, CORDIC stage           e5517fd,    the stage's add and subtract as a Sklansky prefix network
                               63251b8     (``rsc_prefix_adder``), whose tree nodes are kept
walker, row step loop          9319216     the step's difference, its carry-save sum and the
                                           quotient as Brent-Kung networks; stage A takes a job only
                                           while idle or advancing, so the job's end compares leave
                                           the ``a_update`` gate enable
window to interpolator         a5edf7d,    the bank is selected before the cell offset; the azimuth
                               8919d24     weight is formed at stage 1 from the registered offset
``pix_ready`` (row S1)         c04ccbb,    the packer's count, read pointer and pending flag are
                               0879d9d     held for both outcomes of a beat and one is picked in the
                                           next cycle; seven fault patches rebased
clock tree                     c80d0d0     branches of four leaves, delay cells ahead of early
                                           branches, edge limits for sizing
=============================  ==========  =========================================================

A prefix network that the RTL writes out is folded back into full-adder chains by synthesis unless
its nodes are kept, which both the mapper's and the walker's first builds showed (the walker's row
step gained 0.33 ns unkept). The kept forms are bit-exact and leave every register as it was, and
their netlists were proved equal to the RTL of commit 873d0ad. The interpolator's second change
moves a register from the weight to the offset one stage earlier, and the packer adds registers, so
those rest on the bench at both periods and, for the packer, on cycle traces of its pins that were
identical for all 24 runs of the old and new RTL.

Results
-------

=======================  =====================  =====================
worst setup at ss        run 12b (a5afc10)      run 13 (6064e61)
=======================  =====================  =====================
mapper>mapper            +0.201                 +0.411
walker>walker            +0.277                 +0.387
window>interp            +0.294                 (no path)
interp>interp            +0.300                 +0.537
``pix_ready`` paths      +0.426                 +0.568
mapper>window            +0.518                 +0.620
walker>mapper            +0.555                 +0.511
``spk_valid`` to writer  +0.728                 +0.424
block setup, hold        +0.201, +0.113         +0.387, +0.116
own skew at ss           0.776                  0.669
sign-off skew, slew      0.759, 146 ps          0.668, 131 ps
synthesized cells        27,942, 298,259 um2    28,173, 302,041 um2
start utilization        45.19%                 45.27%
placed cells             38,403                 39,665
=======================  =====================  =====================

On this layout the worst CORDIC stage path reads +0.936 ns (``g_cordic[1]`` to ``[2]``) and the
worst row step path +0.971 ns (``a_q0`` to ``a_r1``). The block's worst paths now lie outside the
changed loops: the walker's ray step (``u_setup.step`` to
``prepared_r1``) and the span's products. Run-to-run variation of single layouts was about 0.2 to
0.4 ns on classes that did not change, so only the classes above that moved on every trial are
counted as gained. The synthesized area is 4.2% over release 1.2's and within the 312,818 um2 that
the start check (45 +/- 0.5%) allows.

``make stream-release EARLIER_NETLIST=...`` ran the twelve bench runs at 10 ns on this netlist and
on release 1.2's and found the same 519,094 records in the same order (``STREAM RELEASE PASS``).

Tried and not kept
------------------

* The interpolator's inverse spoke step registered at stage 0 (commit ac3e408, taken back by
  90743ae): 1,856 um2 smaller after synthesis, but its layout kept one track of global-route
  overflow and 32 slew misses, and the interpolator's worst path fell to +0.219 ns.
* Balance tolerance 0.04 ns in four rounds in place of 0.06 ns in three: own skew 0.653 against
  0.659 on the same netlist, within the variation.
* Gated branches of three leaves: own skew 0.651 and sign-off skew 0.665, but setup +0.110 against
  +0.387 on the same netlist, so it was taken back.

Synthesis times the plain flip-flops that the layout swaps for scan flops, whose clock-to-output
and setup at ss are longer, so its own estimate of the slack is optimistic. A synthesis margin for
that was not added, because the area start check and the power goal leave little room for the
larger cells it brings. The skew margin at ss is 0.031 ns (release 1.2: 0.054). Power, IR drop, the
bench and the other checks did not run on this layout; the release run covers them.
