Static IR drop at the register files
====================================

Sign-off feeds each supply net only at the points where the chip's M8 straps
cross the block's M7 pins (every 21.6 um in y, on every M7 pin), and adds the
specification's 1.5 mW to each SRAM on top of its Liberty power at the
workload. The specification allows 3% of static drop, and the block aims at
2% because the chip grid's own drop comes on top. Run ``full-2`` read 3.62%
on VDD and 3.35% on VSS, both at ``u_tag1``::

  Worstcase IR drop: 2.28e-02 V
  Percentage drop  : 3.62 %

Cause
-----

Each ``fakeregfile_64x64`` draws 7.6 mW, or 12 mA at 0.63 V, through 18 VDD
and 19 VSS rails on M4 that run east to west across its 8.36 um width. The 5.4
um M5 grid put one VDD and one VSS strap over ``u_tag1`` (two over
``u_tag0``), so all of that current went through one V4 via per rail and one
M5 strap up to the M6 straps, also 5.4 um apart, and along those to the M7
pins.

To see where the drop builds up, sign-off's VDD and VSS scripts of ``full-2``
were run again on a scratch copy with the resistance of one level after
another set to nearly zero, from M7 down to V4, each run keeping the levels
above at zero. Each row below is the drop at ``u_tag1`` that went away with
that level (VDD, in % of 0.63 V):

.. list-table::
   :header-rows: 1

   * - Level
     - ``full-2``
     - New grid
   * - M7 pins down to the feed points
     - 1.04
     - 0.88
   * - V6
     - 0.11
     - 0.06
   * - M6 straps
     - 0.90
     - 0.31
   * - V5
     - 0.25
     - 0.05
   * - M5 straps
     - 0.56
     - 0.07
   * - V4 onto the macro's rails
     - 0.62
     - 0.32
   * - M4 rails and below
     - 0.14
     - 0.00
   * - Total
     - 3.62
     - 1.69

VSS splits the same way (M7 0.84, M6 0.98, M5 0.59 and V4 0.59 of its 3.35%).
The order matters for such a split, so the rows show where the drop sits
and are not exact shares.

Fix
---

``flow/pdn.tcl`` now gives the SRAMs grids of their own. Over each macro
M5 straps run every 1.536 um, which is the register files' rail pitch, so
every strap crosses every M4 rail of the macro. On ``u_tag1`` that makes 72
V4 vias on VDD in place of 18. The straps are centred, which leaves about
1 um free at the pin edge (0.95 to 1.4 um), and the core's M5 now stays out
of each macro and its halo. In ``full-2`` a core strap lay half over the
rail ends at the pin edge of ``u_shot0`` and ``u_dose0``, which gave 164
PDN-0110 warnings. Those warnings are gone.

M5 straps alone brought the register files to 2.72% (VDD) and 2.70% (VSS),
because M6 still carried the current sideways at a 5.4 um pitch. The core's M6
now runs at 2.7 um. We first tried M6 inside the register files' own grid, but
pdngen then removes the core's M6 over the macro and its halo, and both
register files came out unconnected (PSM-0069). ``u_tag0`` has no M7 pin above
it, and the M6 to M7 vias of ``u_tag1`` under the VDD pin at x = 57.3 um were
not made either. That pin lies inside ``u_tag0``'s halo, and with no halo
``u_tag1`` did connect. The wide SRAMs have a halo of 0.3 um in y, because the
dose and shot banks are only 0.672 um apart and with 2 um halos each bank lost
its straps over the two rails next to the other bank.

With M6 at 2.7 um, some M6 straps now cross the end of an M5 strap (at the top
of the shot banks, for example), and pdngen fills such partial overlaps with 3
by 2 arrays of V5 cuts that stand 34 nm apart both ways. The DRC deck refused
that spacing in pdngen's V6 arrays. The M5 to M6 connects therefore get a cut
pitch of 0.058 by 0.08 um, which puts the rows 48 nm apart and leaves the
usual pair of V5 bar cuts unchanged (34 nm apart side by side, as in
``full-2``, which passed DRC). V4 and V6 use the same arrays as in ``full-2``.

Results
-------

The grid was built again by pdngen on a scratch copy of ``full-2``'s routed
database, with its supply wires and pins removed first, and sign-off's VDD
and VSS scripts of that run were run on it with only the paths changed.
Rebuilding with the old ``flow/pdn.tcl`` gave 3.62% and 3.35% again, so the
method itself adds no error. The signal wiring of ``full-2`` stays as it was
and crosses some of the new straps, which does not matter to the solver.

.. list-table::
   :header-rows: 1

   * - Class
     - VDD ``full-2`` (%)
     - VDD new (%)
     - VSS ``full-2`` (%)
     - VSS new (%)
     - Share of 2% (new, VDD / VSS)
   * - Register files (``u_tag0``, ``u_tag1``)
     - 3.62
     - 1.76
     - 3.35
     - 1.73
     - 88% / 87%
   * - Other SRAMs
     - 1.01
     - 0.60
     - 1.06
     - 0.53
     - 30% / 27%
   * - Standard cells
     - 1.37
     - 1.35
     - 1.09
     - 0.99
     - 68% / 50%

1.76% is 11.1 mV. The worst register file is now ``u_tag0`` (``u_tag1`` reads
1.69% on both nets). About half of what remains is on the M7 pins between the
register files and the feed points at y = 27.0 and 48.6 um, which only a finer
chip grid would shorten. The worst standard cell is still the SRAM clock
buffer next to ``u_tag0``. Most of its drop (0.82%) is in the M1 and M2 rails
and the vias below M5, which this change leaves alone.

Routing and checks
------------------

Global routing of ``full-2``'s clock tree database, once with its own grid
and once with the new one, shows what the grid costs the signals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Old grid
     - New grid
   * - M5 resource / usage
     - 433,685 / 9.80%
     - 421,585 / 9.82%
   * - M6 resource / usage
     - 324,179 / 6.68%
     - 280,842 / 7.15%
   * - Overflow
     - 0
     - 0
   * - Wire length
     - 322,999 um
     - 323,596 um
   * - Nets over ``u_tag0`` on M5 / M6 / M7
     - 67 / 117 / 5
     - 56 / 106 / 10
   * - Nets over ``u_tag1`` on M5 / M6 / M7
     - 71 / 115 / 3
     - 60 / 103 / 6

The nets over the register files are counted from the routing guides. A
few move up to M7, and nothing overflows there. Over the other SRAMs at
most seven nets use M5 or M6 either way.

The flow then ran from floorplan to global routing in a build of its own
with the new grid, before the V5 cut pitch was added. Global routing
ended with no overflow, -0.2 ps of setup and +9.8 ps of hold (``full-2``:
+1.6 ps and +10.0 ps), and pin access reported no pin without an access
point. That build placed a netlist that differs from ``full-2`` in its scan
stitching, so its timing and wire length are not a comparison of grids.
With the final ``flow/pdn.tcl`` the grid step was run again in that build,
and the grid was rebuilt on its globally placed database for the placement
check, which passed (each grid in one piece, every supply pin on its net).
pdngen reported no errors and 12 PDN-0195 warnings, where an M6 strap
straddles the south edge of a register file or the end of a core M5 strap
at the top of their halo, and the V5 vias there do not fit. The global
routing comparison above was repeated with the final file and gave the same
figures.

Not checked here: detailed routing, sign-off's DRC (cut spacing on V4, V5
and V6 included) and sign-off's ``ir`` on a database routed with the new
grid. These come with the next full run.

Run ``full-4``
--------------

``make signoff`` from a clean checkout of ``60c9f21`` routed the block with
the final ``flow/pdn.tcl``. Sign-off's ``ir`` passed: 1.7587% (11.1 mV) on
VDD and 1.7271% (10.9 mV) on VSS, both at ``u_tag0``. Its DRC passed too,
with no marker on V4, V5 or V6 outside the rules that stock blocks break.
The worst drop by class, read from sign-off's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` of that run (a pin's drop over the 0.63 V that
sign-off's percentages are taken of):

.. list-table::
   :header-rows: 1

   * - Class
     - VDD ``full-2`` (%)
     - VDD ``full-4`` (%)
     - VSS ``full-2`` (%)
     - VSS ``full-4`` (%)
     - Share of 2% (``full-4``, VDD / VSS)
   * - Register files (``u_tag0``, ``u_tag1``)
     - 3.62
     - 1.76
     - 3.35
     - 1.73
     - 88% / 86%
   * - Other SRAMs
     - 1.01
     - 0.60
     - 1.06
     - 0.53
     - 30% / 27%
   * - Standard cells
     - 1.37
     - 1.27
     - 1.09
     - 1.03
     - 64% / 52%

The block takes 1.76% of the specification's 3%, under the plan's 2%, and
leaves 1.24% for the chip's grid. The worst standard cells are again the
clock buffers of ``u_tag0``'s read and write clocks.
