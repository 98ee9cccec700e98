Core size and the chain band
============================

The floorplan hook (``flow/floorplan.tcl``) sizes the core so that cells and
macros fill 56% of it, with the core 1.6 times as tall as it is wide, and
rounds the width to whole sites (0.054 um) and the height to whole rows
(0.270 um). The die adds a margin of two rows on every side.

Sized from the synthesized cells alone (5,498 um² and 5,033 um² of macros),
the core would be 108.4 by 173.6 um. The west edge then holds the dose bank
(84 um), the shot bank (42 um), the density window (42 um) and the
two-row gap between the stacked banks, which leaves 4.7 um between
``u_density`` and ``u_shot0``. The 71 ``chain_in`` pins need 6.8 um at two
M4 tracks apart, so ``flow/pins.tcl`` would stop there.

Right after the floorplan the scan swap replaces every flop by its SDFH
twin, which is a quarter larger (SDFHx1 0.365 um² against 0.292 um² for
DFFHQNx1), and adds 543 um² for 7,444 flops. We therefore size the core for
the netlist that it holds from the floorplan on: each flop counts as its
scan twin. The utilization at the floorplan is then 56% of the cells that
are really there.

.. list-table::
   :header-rows: 1

   * - Sizing
     - Cells (um²)
     - Core (um)
     - Gap for the chain (um)
   * - synthesized cells
     - 5,498
     - 108.4 x 173.6
     - 4.7
   * - with scan twins (used)
     - 6,040
     - 111.186 x 177.930
     - 9.0

The run logged::

  Floorplan: cells 6040.3 um2, macros 5032.7 um2, core 111.186 x 177.930 um, utilization 56.0%
  Scan swap: 7410 flops to SDFH, 20 synchronizer flops kept in 9 synchronizers

The chain pins now sit two M4 tracks apart in the 9.0 um between the two
macros on the west edge, and at the same heights on the east edge. With the
RTL as it stands now (6,006 um² with scan twins) the core is 110.970 by
177.660 um and the gap 8.8 um. The
band stays narrow: the core height moves by about 0.8 um for every 100 um²
of standard cells, so a netlist about 270 um² (4.5%) smaller would leave
less than the 6.8 um that the pins need. ``pins.tcl`` stops with an error
in that case, and the floorplan check holds the utilization to 56% within
half a point, computed the same way.
