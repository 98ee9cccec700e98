Compact floorplan trials
========================

The compact derivative's outline is fixed (1,908 sites by 611 rows, the
block plan, section *Compact derivative*), so its floorplan trials move
macros, pins and channels only. Two trials were taken through the tree to
global routing from the same synthesized netlist, seven threads each, side
by side: runs ``compact-trial-a`` and ``compact-trial-b``. Each was judged by
``flow/compact/trial.tcl`` (``make compact-trial``) on its ``5_1_grt.odb``:
global routing again for the overflow and the congestion map, then the
worst setup and hold in the functional mode's own files, the tag loop from
``u_lookup/decide_key`` to ``u_lookup/lru``, and the chain's crossing, at SS
and FF with parasitics from the global routes.

Both trials share the dose and shot banks in their corners, ``u_density``
upright on the core bottom with 3 um of rows in front of ``u_shot0``'s pins
(x = 28.296 um), and the chain pins on the west and east edges below the
shot banks. They differ in two things that go together:

* **A** puts the tag pair on the core's centre line one keep-out above
  ``u_density`` (y = 46.752 um), and the 130 ``ref_*`` pins on the south edge
  west of ``u_density``, three M5 tracks apart; ``clk`` and the test pins
  stay at the centre of the south edge.
* **B** keeps the tag pair a quarter of the way up the core as in release
  1.0 (y = 27.552 um), which shares rows with ``u_density``, so the pair moves
  east to leave a 4 um channel in front of ``u_density``'s pins (x = 48.708
  um), and puts the ``ref_*`` pins east of ``u_density``, five tracks apart,
  with ``clk`` and the test pins 25 um east of the centre.

Before these trials the constraints were corrected once. The scan_en budget
that the placement stages read counts from ideal clocks; on the built tree
it put ``scan_en`` 175 ps ahead of every register, and the first repair after
the tree found 8,777 hold misses on scan enables. ``flow/compact/cts_post.tcl``
now takes that budget off until the derivative's constraints are read again
on the built tree; both trials ran the tree again with it. The setup side of
release 1.1's budget (3.333 ns) also made the clock gates' ``SE`` miss by
175 ps at the functional period, so the flow's set times ``scan_en`` from no
time outside (``flow/compact/repair.sdc``).

.. list-table::
   :header-rows: 1

   * - Figure (global route)
     - A
     - B
   * - overflow
     - 0
     - 0
   * - routing usage, M2 / M3 / all layers
     - 38.2% / 51.4% / 23.6%
     - 39.2% / 51.3% / 23.8%
   * - design area after the tree and repair
     - 11,596 um² (68%)
     - 11,592 um² (68%)
   * - hold buffers after the tree
     - 2,466 + 15 for ``scan_en``
     - 2,247 + 10
   * - setup at SS, functional mode
     - -0.1 ps
     - +2.5 ps
   * - hold at FF, functional mode
     - +13.8 ps
     - +8.7 ps
   * - tag loop, ``decide_key`` to ``lru``, setup at SS
     - +78.8 ps
     - +23.5 ps
   * - ``chain_in`` to ``u_chain/chain_west``
     - +270.0 ps
     - +307.8 ps
   * - ``u_chain/chain_west`` to the east chain registers
     - +590.5 ps
     - +550.8 ps
   * - east chain registers to ``chain_out``
     - +315.1 ps
     - +325.1 ps

.. image:: compact-trial-a.png
   :width: 240
   :alt: trial A, congestion map at global route

.. image:: compact-trial-b.png
   :width: 240
   :alt: trial B, congestion map at global route

The maps (A left, B right, written by ``flow/compact/trial.tcl`` and reduced
by ``make compact-trial``) show no hot region in either: the standard-cell
area is mostly green and yellow, with red points scattered over the middle
band. Both show a short red edge at the lower left corner of the tag pair's
keep-out. The macros read red because their layers are blocked.

Decision: **A**. Overflow, usage and the chain are alike. The tag loop,
which sets the clock in release 1.0, has 55 ps more slack in A, where the
tag pair sits between the lanes and the emitter rather than beside the
walker, and hold at FF after global routing is 5 ps better. B's advantage,
wider ``ref_*`` pin spacing, did not show as congestion at the south-west
corner of A. The committed scripts are A's; the floorplan check holds A's
macro table.
