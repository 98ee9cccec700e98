Clock gates cloned by location
==============================

Run ``full-2`` failed sign-off's clock-pin slew at TT on eight registers of
the lookup's slot-1 words::

  slew/func/TT  fail  60.812 ps (at most 60), u_lookup/g_slot[1].word[71]$_DFF_P_/CLK; 8 of 7430 pins over

Cause
-----

Flat synthesis gives one clock gate to each enable, however many registers
it has. The placer spreads those registers wherever their data takes them,
so on the placed database of ``full-2`` the biggest gated groups spanned
most of the block:

.. list-table::
   :header-rows: 1

   * - Gates
     - Registers each
     - Spread (um, x by y)
   * - ``u_emitter/u_fill_gate``
     - 624
     - 38.5 x 36.2
   * - ``u_lane[0]``, ``u_lane[1]`` gates
     - 241
     - 73.1 x 111.8, 19.3 x 107.5
   * - ``u_lookup`` slot and head gates (eight)
     - 131
     - about 35 x 125

The tree builder treats each gate as a sink of the main tree and builds a
small tree below it, which ended in leaves of about nine registers across 50
to 64 um. Such a leaf was the 60.8 ps pin. In ``full-2`` a post-tree step
split leaves wider than 30 um in two, but it found only one of them, since
most of the long leaves were below the gates, where it did not look.

Fix
---

``flow/cts.tcl`` now cuts each gate's registers in halves across their longer
side until a group spans at most 30 um (half perimeter), before the tree is
built. Every group but the first gets a copy of the gate at its centre, with
the same clock, enable and test enable, and the placement is legalized. Of
175 gates, 112 copies were added in run ``clones-1`` (commit ``d40daa8``,
routed, no sign-off run). The post-tree leaf split stays and split one leaf.

The commit message of ``d40daa8`` credits the clones with a fall in hold
buffers to 1,751. That tree was built in a work area that also held an early
version of the new scan stitching (record *Hold buffers and scan stitching
by clock gate*). The clones alone gave 4,251 hold buffers, against 4,463.

Results
-------

Clock-pin slew at TT is read on the routed block with its SPEF, with the
same constraints as sign-off (this reproduces sign-off's 60.812 ps on
``full-2``). Clock figures are from ``make check-clock`` on the routed block.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full-2``
     - ``clones-1``
   * - worst register clock-pin slew at TT
     - 60.8 ps (8 pins over 60)
     - 17.8 ps
   * - worst clock-pin slew at TT, SRAMs included
     - 60.8 ps
     - 26.3 ps
   * - ``clk`` insertion at SS
     - 278.8 ps
     - 266.2 ps
   * - ``clk`` skew at SS over the registers
     - 36.8 ps
     - 31.3 ps
   * - chain registers' spread at SS
     - 14.5 ps
     - 26.0 ps
   * - hold buffers after the tree
     - 4,463
     - 4,251
   * - setup WNS after the tree (flow's estimate)
     - +1.3 ps
     - +0.7 ps

The chain registers' spread nearly doubled and is now within 4 ps of its 30 ps
limit. The west and east chain registers are ungated, so the clones change
them only through the shape of the main tree, which now has 112 more sinks.

Run ``full-4`` (``make signoff`` from a clean checkout of ``60c9f21``,
stitching by clock gate included): sign-off's worst clock-pin slew at TT is
19.6 ps (``u_lookup/g_slot[5].word[67]``), ``clocks`` passes, and the own
clock check reads 294.0 ps of insertion and 32.4 ps of skew at SS, and the
chain registers within 19.5 ps at SS and 18.3 ps at FF.
