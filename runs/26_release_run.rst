Run 26: release run of release 1.6
==================================

Run 26 is ``make signoff THREADS=8 RECORD=--record`` on a clean checkout of commit 1a2119f with an
empty build folder and the locked files beside the checkout. It took 219 minutes and passed
every step:

- Block ``rsc``: the final layout rebuilt to the bit of run 17 (routed DEF 6f02bebf..., GDS
  74f8f8fe...), its own checks, the long bench runs, the IHP reference's timing, proof and stream
  check, and **SIGNOFF PASS** with the record (30 checks), then the 33 hand-off checks and the
  reference's sign-off, which takes the checks that a netlist without a layout can have.
- Release 1.6, level ``rsc_metal``: the layout rebuilt to the bit of run 25 (routed DEF
  75711fd8..., GDS fd9d23b6..., synthesis 43f01060...), the IHP reference of the patched RTL
  (+3.495 ns at slow, EQUIVALENT, stream equal to this level's routed netlist), **SIGNOFF PASS**
  with the record (31 checks, frozen outline and pins, 17 faults), and ``make metal-checks`` with
  its 13 targets (own skew 0.416 ns at ss, drop 8.50 and 9.87 mV, 33 of 33 hand-off checks, the
  gate-level runs with ``first_spokes``, the record stream equal to release 1.4's routed netlist).
- Compact derivative: the layout rebuilt to the bit of run 25 (routed DEF 5938ef5e..., GDS
  da4e7e51...), **SIGNOFF PASS** with the record (30 checks, 17 faults), and ``make
  compact-checks`` with its 17 targets.

The checkout's ``runs/signoff.csv``, with the rows that the run wrote for all three levels, is
equal byte for byte to the one that commit d14f8df holds with run 25's rows. The lock check compared the locked files beside the checkout and passed in
every sign-off run.

``signoff run signoff/rsc_metal.toml --release`` and ``signoff run signoff/rsc_compact.toml
--release`` ran side by side on run 25's build, whose DEF, GDS and synthesis this run rebuilt to
the bit, each in a folder of its own on four and three threads. Both gave **SIGNOFF PASS**, 32 and
31 checks with the record (19 of 19 figures within their bounds on each level), in 63 and 70
minutes. Control mutant 107 survives the main bench alone on both, as the ``gate_watch_scope``
row says, and the mutant checks pass on their bars.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 762 s
   PASS  faults       17 of 17 items passed, 1396 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rsc_metal: 32 passed; not applicable: rebuilt, levels
   PASS  faults       17 of 17 items passed, 1498 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rsc_compact: 31 passed; not applicable: frozen, rebuilt, levels

``runs/26_excerpts.txt`` holds the release run's sign-off summaries and the summary lines of the
own checks, and the check lines of both ``--release`` runs.

Release 1.5's change in metal is not rebuilt by this run; commit 6e43fc6 rebuilds it, as the README
says. Not run: the bench runs of the patched sources at 12.5 ns but for ``first_spokes`` in run 23,
and a ``--release`` run of block ``rsc``, whose layout is run 17's and passed it in run 24.
