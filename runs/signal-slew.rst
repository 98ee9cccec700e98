Signal slew: a fanout bound for repair
======================================

Run ``full-2`` failed sign-off's slew limit at FF on one net of the
emitter::

  slew/func/FF  fail  12 pins over; worst u_emitter/_08874_/A 0.3303 ns (at most 0.32)

Cause
-----

The pins hang on ``u_emitter/net4886``, 85 loads on one ``BUFx10``
(``place4898``). The buffer and three smaller ones share
``u_emitter/net4887``, which a ``BUFx3`` drives from the ``data_swap``
register of the emitter. That register selects between the two dose rows of
the output pair, so it reaches every bit of the row multiplexers. The flow
set no fanout bound, and repair left the net whole because its estimated
slew stayed under the 20% margin. Extracted, it came out at 330 ps at FF and
316 ps at SS.

Fix
---

The flow's constraints (``flow/repair.sdc``) read the block's SDC and add
``set_max_fanout 32``, which repair honours at placement and after the tree.
Sign-off reads the block's SDC without it. A duplicated register in the RTL
was not needed.

Results
-------

Run ``clones-1`` (commit ``d40daa8``, routed), judged by ``signoff run
--only clocks,electrical,slack``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full-2``
     - ``clones-1``
   * - worst signal slew at FF
     - 330.3 ps (12 pins over 320)
     - 218.6 ps
   * - worst signal slew at SS
     - 316.3 ps
     - 253.3 ps
   * - nets over the fanout bound at global placement, then after the tree
     - no bound
     - 162, then 3
   * - setup at SS, hold at FF (sign-off)
     - +6.2 ps, +1.3 ps
     - +24.8 ps, +2.8 ps

The ECO stage after routing (``flow/eco.tcl``) was also tried on the routed
database of ``full-2``: swapping the ``BUFx10`` to SLVT brought the net from
12 to 10 pins over the limit, and no faster flavour was left. The fanout
bound is the fix.

Run ``full-4`` (``make signoff`` from a clean checkout of ``60c9f21``):
sign-off's ``electrical`` passes at every corner in both modes, with the
worst signal slew 250.5 ps at SS (``u_chain/_4376_/A``) and 212.9 ps at FF
(``u_lookup/place5473/A``), against 320 ps.
