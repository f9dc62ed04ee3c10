Run 24: release run of the block and the compact derivative
===========================================================

Run 24 is ``make signoff THREADS=8 RECORD=--record`` on a clean checkout of commit 6c01629 with an
empty build folder and the locked files beside the checkout, the first release run since release
1.5's change in metal left ``make signoff``. It took 102 minutes and passed every step:

- Block ``rsc``: the final layout rebuilt to the bit of run 17 (routed DEF 6f02bebf..., GDS
  74f8f8fe...), its own checks (skew 0.564 ns at ss against 0.7 ns, drop 8.52 mV on VDD and 9.90
  mV on VSS, start utilization 45.28%, the spare report, scan shift of eight chains, the four-state
  check), the long bench runs (the throughput at 13 and 18 iterations, 0.974 and 0.973, and every
  run at 12.5 ns), the IHP reference's timing (+3.456 ns at slow), proof and stream check, and
  **SIGNOFF PASS** with the record (30 checks), then the 33 hand-off checks and the reference's
  sign-off, which takes the checks that a netlist without a layout can have.
- Compact derivative: the layout rebuilt to the bit of run 23 (routed DEF 476a8fb2..., GDS
  c0825cbb..., synthesis 6ffb4260...), the workload activity, the IHP reference of the patched RTL
  (+3.495 ns at slow, EQUIVALENT, stream equal to the derivative's routed netlist), **SIGNOFF
  PASS** with the record (30 checks, 17 faults), and ``make compact-checks`` with its 17 targets
  (own skew 0.648 ns at ss, drop 8.54 and 8.35 mV, 33 of 33 hand-off checks, record stream of the
  twelve locked runs equal to release 1.4's routed netlist).

The rows that the run wrote into ``runs/signoff.csv`` for ``rsc`` and ``rsc_compact`` are equal to
those committed, so the checkout stayed clean. The lock check compared the locked files beside the
checkout and passed in both sign-off runs.

``signoff run signoff/rsc.toml --release`` and ``signoff run signoff/rsc_compact.toml --release``
then ran on the same build, each in a folder of its own on seven threads, side by side.

Both gave **SIGNOFF PASS**, 31 checks with the record (19 of 19 figures within their bounds on
each level), in 41 and 40 minutes. Control mutant 107 survives the main bench alone on both, as
the ``gate_watch_scope`` row says, and the mutant checks pass on their bars.

.. code-block:: text

   PASS  faults       21 of 21 items passed, 646 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rsc: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  faults       17 of 17 items passed, 949 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rsc_compact: 31 passed; not applicable: frozen, rebuilt, levels

``runs/24_excerpts.txt`` holds both sign-off runs' check lines and the summary lines of the own
checks, the hand-off checks and the two IHP references.

Release 1.5's change in metal is not rebuilt by this run; commit 6e43fc6 rebuilds it, as the README
says. Not run: the bench runs of the patched sources at 12.5 ns but for ``first_spokes``.
