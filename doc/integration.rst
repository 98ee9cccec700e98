=================================
Ercolano-CAX integration notes
=================================

The chip places twelve copies of the hardened ``ercolano`` block side by side
in one row, one copy for each writing stripe. The copies are identical, so
they share one GDS, one LEF abstract and one set of Liberty views. They are
joined west to east by the load chain, whose pins meet where the copies touch,
and each copy has its own reference input and AHB-Lite slave on the south edge
and its own shot output on the north edge. The ports and registers are
specified in the *Ercolano-CAX interface specification*, and these notes add
what the chip's top level needs to place, clock, reset, power and program the
copies.

Which views to integrate
========================

Integrate release 1.1 (release note, section *Release 1.1*). Its views are
written from the ECO's routed database by ``make views-eco1`` into
``build/views-eco1/``: the same files as release 1.0's (see Views) and, for
each corner, a pair of scan shift Liberty views. Release 1.1 keeps release
1.0's outline, pins, placement and clock tree, so the LEF abstract and the
chain pin order are the same; every signal net was routed again, so the
timing figures move by a few picoseconds. Figures in these notes that name
run ``full-4`` are release 1.0's. Release 1.1's, from its views and the own
checks on its database (run ``release-11``):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Seam from the views, setup at 909 ps and hold
     - 518.8 ps, 176.6 ps
     - 635.2 ps, 120.7 ps
     - 696.9 ps, 87.2 ps
   * - ``clk`` arrival, earliest to latest
     - 212.7 to 254.2 ps
     - 165.3 to 204.5 ps
     - 138.8 to 178.8 ps
   * - ``hclk`` arrival, earliest to latest
     - 73.1 to 81.6 ps
     - 56.2 to 62.9 ps
     - 47.2 to 52.7 ps
   * - Views against the block's own timing, worst arc (func and shift)
     - 2.4 ps
     - 2.2 ps
     - 2.0 ps

Every part's views carry its cell name, in the file names and in the LEF
macro, the Liberty library and cell, the netlist module, the SDC's
``current_design``, the SPEF's design and the GDS top cell:

.. list-table::
   :header-rows: 1

   * - Part
     - Cell
     - Views
   * - Release 1.1
     - ``ercolano``
     - ``build/views-eco1/``, written by ``make views-eco1``
   * - Compact 1.0
     - ``ercolano_compact``
     - ``build/views-compact/``, written by ``make compact-views``
   * - 1.2 GHz speed grade
     - ``ercolano_fast``
     - ``build/views-fast/``, written by ``make fast-views``

The parts share no name besides the standard cells and SRAM macros that
they place, so a chip can hold copies of more than one part. The speed
grade is meant as a drop-in for release 1.1. Its LEF must equal release
1.1's except for the macro name, and the drop-in check (``make
check-dropin``) holds it against release 1.1's LEF.
Release 1.0's views in ``build/views/`` have release 1.1's names and plain
supply pins, and are not to be read beside release 1.1's.

Outline and placement
=====================

The die is 112.050 um wide and 178.740 um tall (20,027.8 um²), with the core
0.540 um inside it on every side. The outline was fixed at RTL freeze, so
the LEF view's outline and pin positions hold for every later build of the
same RTL.

Copy ``k`` (``k`` = 0 at the west end) is placed at ``x = k * W`` with the
same ``y`` for all twelve, where ``W`` is the die width, in orientation R0.
The die edges touch and there is no channel between copies. A mirrored copy
would put ``chain_in`` on the east edge, so no copy is flipped.

Inside the block, signals and the block's own grid use M1 to M7. The chip may
route over the block on M8 and M9 only, which is also where its supply grid
runs.

Load chain
==========

``chain_in`` is on the west edge and ``chain_out`` on the east edge at the
same heights, on M4, so bit ``i`` of one copy's ``chain_out`` touches bit
``i`` of the next copy's ``chain_in`` at the shared edge. The chip connects
the two in its netlist and needs no wire between them. The pin script centres
the 71 pins in the gap between the density-window macro and shot-table bank 0
on the west side, bit 0 lowest, two M4 tracks (0.096 um) apart. Each pin is
0.024 um wide and reaches 0.240 um into the block. With bit 0 at height
``y0``, bit ``i`` is at

.. math::

   y_i = y_0 + 0.096\,i \ \mathrm{um}, \qquad i = 0 \ldots 70

where ``y0`` is the centre of bit 0, 43.596 um in run ``full-4``. For
example, payload bit 37 sits 3.552 um above bit 0 on both edges. The chain
pin order file of the hand-off (``ercolano_chain_pins.txt``) lists the layer
and the centre height of every chain pin as placed.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Height above bit 0 (um)
   * - 63:0
     - ``payload``
     - 0 to 6.048
   * - 67:64
     - ``stripe``
     - 6.144 to 6.432
   * - 68
     - ``last``
     - 6.528
   * - 69
     - ``header``
     - 6.624
   * - 70
     - ``valid``
     - 6.720

Each copy registers ``chain_in`` at its west edge and drives ``chain_out``
from a register at its east edge, so a word takes exactly two ``clk`` cycles
through a copy, and copy ``k`` sees on its ``chain_in`` a word that copy 0
received ``2k`` cycles earlier. A word leaves copy 11's ``chain_out`` 24
cycles after it entered copy 0. The chip's loader drives copy 0's
``chain_in`` with a word, valid or idle, in every cycle. The east end of copy
11 needs no load beyond its pins and may be left open or observed.

Resets and configuration travel along the row in the same order. The core
reset of every copy must be released before the first table burst enters
copy 0, since a copy in reset forwards chain words without writing them.
Each copy must also have its ``STRIPE`` written and landed (see *Software
sequences*) before any burst for it passes, and a burst for copy ``k``
reaches it ``2k`` cycles after copy 0 took it. A broadcast burst (stripe 15)
is written by each copy as it passes, so copy 11 holds the table 22 cycles
after copy 0.

The seam between two copies is a path from one copy's east register to the
next copy's west register, with nothing but the two copies' port buffers on
the way. Each side budgets 320 ps of the 909 ps period for the other, against
a load of 2 fF.

The abutment check (``make check-abutment``) builds the pair from the
hand-off views alone. It places two copies of the LEF abstract in a small
top-level database at ``x = 0`` and ``x = W`` and checks that every
``chain_out[i]`` of the west copy touches ``chain_in[i]`` of the east copy at
the seam on the same layer, with the whole 0.024 um pin width in common, and
that no other pins touch. It also holds the chain pin order file against the LEF. It then times
the seam from the early and late Liberty views at SS, TT and FF, in the
functional mode (909 ps) and in scan shift (10 ns), with the specification's
uncertainty (27 ps setup, 8 ps hold) and 5% OCV on the views' arcs. Both
copies are clocked from one ideal point, so the hold slack it reports is the
margin that the chip's tree may spend on skew between neighbouring copies
(the east copy's ``clk`` later than the west copy's). Run ``full-4`` gave:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack at 909 ps
     - Hold slack, both modes
   * - SS
     - 515.2 ps
     - 174.8 ps
   * - TT
     - 633.0 ps
     - 119.6 ps
   * - FF
     - 695.9 ps
     - 86.4 ps

The chip must therefore keep the ``clk`` skew between neighbouring copies
below the FF figure. In scan shift the seam is timed with the functional
arcs, which is pessimistic, because a copy's chain registers capture their
scan input there and not ``chain_in``.

Clocks and resets
=================

All clock, reset and test pins are on the south edge, on M5, near the middle.

.. list-table::
   :header-rows: 1

   * - Pin, west to east
     - Centre x (um)
     - Use
   * - ``scan_in[7:0]``
     - 44.6 to 53.0
     - scan chain inputs, bit 0 west
   * - ``rst_n``
     - 54.2
     - core reset, active low
   * - ``test_mode``
     - 55.4
     - 0 in use, 1 for test
   * - ``clk``
     - 56.6
     - core clock
   * - ``scan_en``
     - 57.8
     - 0 in use, 1 for scan shift
   * - ``scan_out[7:0]``
     - 59.0 to 67.4
     - scan chain outputs, bit 0 west
   * - ``hresetn``
     - 69.0
     - fabric reset, active low
   * - ``hclk``
     - 69.4
     - fabric clock

``clk`` runs at 1.1 GHz (909 ps) and ``hclk`` at 250 MHz (4.0 ns). The two are
asynchronous, and every crossing between them is inside the block. In scan
shift both run at 100 MHz. The specification limits the block's own ``clk``
tree to 350 ps of insertion delay and 80 ps of skew at SS.

The Liberty views carry the block's own tree, so the chip balances its tree
to the copies' ``clk`` and ``hclk`` pins and lets the views account for the
rest. Every clock-to-output arc and every setup and hold arc of a view
already contains the tree's delay from the pin to the registers. The tree
itself is given by ``min_clock_tree_path`` and ``max_clock_tree_path`` on
each clock pin, which are the earliest and the latest arrival of the rising
edge at the block's registers. The chip's clock tree synthesis should take
them as the insertion delay of the pin when it balances the copies against
its other sinks. The twelve copies are identical, so for the seams alone it is enough
that their ``clk`` pins see the same arrival. Run ``full-4`` gave, for the
rising edge:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, earliest to latest
     - ``hclk``, earliest to latest
   * - SS
     - 212.9 to 254.7 ps
     - 73.1 to 81.6 ps
   * - TT
     - 165.6 to 203.8 ps
     - 56.2 to 62.8 ps
   * - FF
     - 138.7 to 178.0 ps
     - 47.2 to 52.5 ps

The boundary check (``make check-boundary``) compares these values with the
routed tree at each corner and prints the ``clk`` range.

``rst_n`` and ``hresetn`` are asynchronous and active low. Each is
synchronized inside the block for assertion and release, so its clock must
run while it is low, and it must stay low for at least four cycles of that
clock. At power-up both are asserted together. A core reset of one copy does
not interrupt the chain, because the two chain registers have no reset and
keep forwarding. With ``test_mode`` high the synchronizers are bypassed and the
tester drives reset directly.

``scan_en`` and ``test_mode`` must be held low in normal operation. The eight
scan chains are stitched by location after placement, seven on ``clk``
(chains 0 to 6) and one on ``hclk`` (chain 7). The scan flops have an
inverting output only, so a chain with an odd number of flops returns the
pattern inverted. The scan shift check (``make check-scan``) prints each
chain's length and polarity for the current layout.

``test_mode`` is a static input and is not timed. It may change only while
``clk`` and ``hclk`` are stopped, or while ``rst_n`` and ``hresetn`` are held
low and have been low for their minimum time given above. In the second case
both inputs of each synchronizer's bypass are low, so the block's resets
stay asserted through the change. No view has an arc for ``test_mode``,
because every mode holds it constant (low in func, high in scan shift) and
the model writer finds no path from a constant pin.

In scan test ``scan_en`` switches between shift and capture while both
clocks run at 100 MHz, so it is timed like the scan ports. From release 1.1
the shift mode leaves it free, with a budget against ``clk`` and ``hclk``
(see Port budgets). Inside the block it fans out through a buffer tree to the
``SE`` pin of every scan flop and clock gate (7,410 and 284), and the tree is
deep: on the routed database of run ``full-4`` the farthest ``SE`` is 3.4 ns
behind the pin at SS. Capture is therefore timed at the shift clock only.
The chip times the switch from the shift views (see Views). Run
``scan-views`` timed this mode on that database, ahead of the ECO of
release 1.1, and found ``scan_en`` 2.7 ps short of hold at FF on three scan
flops next to its port buffer. The ECO repaired it: release 1.1's sign-off
reads hold at +7.3 ps at FF in this mode, and setup at +3,052 ps at SS.

Power
=====

The block's grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that are
also its supply pins. The M7 pins run north to south over the full core
height, 0.544 um wide, one VSS and one VDD every 10.8 um across the width,
as many as fit inside the core (11 VSS and 10 VDD in the present placement).

.. list-table::
   :header-rows: 1

   * - Net
     - M7 pin centres x (um)
   * - VSS
     - 2.540 + 10.8 n (2.540, 13.340, ... 110.540)
   * - VDD
     - 3.564 + 10.8 n (3.564, 14.364, ... 100.764)

The chip feeds the block from M8 straps running east to west across the row,
with a via array at every crossing of an M8 strap and an M7 pin of the same
net. We assume one VDD strap and one VSS strap every 21.6 um (two M7
pitches), 10.8 um apart, at these heights above the block's south edge:

.. list-table::
   :header-rows: 1

   * - Net
     - M8 strap centres y (um)
   * - VDD
     - 5.4 + 21.6 k (5.4, 27.0, ... 156.6)
   * - VSS
     - 16.2 + 21.6 k (16.2, 37.8, ... 167.4)

Every crossing of a strap with a pin of its net is a feed point (80 for VDD
and 88 for VSS in the present placement), and these points are the sources of
the block's static IR-drop analysis (the ``[power]`` settings of its sign-off
configuration). Sign-off adds the specification's 1.5 mW for each of the
seven SRAM macros to the power that their Liberty views give at the
workload. The specification allows 3% of static drop per rail. The drops
of the block and the chip grid add, so the block aims at 2% from these feed
points and leaves 1% for the chip's M8 and M9 grid and its bumps. The routed
block of run ``full-4`` reads 1.76% (11.1 mV) on VDD and 1.73% (10.9 mV) on
VSS, both at the register file ``u_tag0``, so the block takes 1.76% of the
3% and leaves 1.24% to the chip. A chip grid with a coarser M8
pitch, or with straps that miss some M7 pins, lengthens the path inside the
block, and the block's drop must then be analysed again with those sources.

The views name the two supplies ``VDD`` and ``VSS``, in the LEF as the M7
pins above and in the Liberty views as ``pg_pin`` groups (see Views).

Views
=====

``make views`` writes the hand-off into ``build/views/`` from the routed
database:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ercolano.gds``
     - layout
   * - ``ercolano.lef``
     - abstract: outline, pins, supply pins on M7, obstructions on M1 to M7
   * - ``ercolano_SS_late.lib``, ``ercolano_SS_early.lib``, and the same
       for TT and FF
     - Liberty views, late for max paths and early for min paths
   * - ``ercolano.v``
     - netlist, without tap, filler and decap cells
   * - ``ercolano.spef``
     - parasitics of the routed block
   * - ``ercolano_func.sdc``, ``ercolano_shift.sdc``
     - the block's constraints in each mode
   * - ``ercolano_chain_pins.txt``
     - layer and height of every chain pin

The table gives release 1.0's files, which release 1.1's views in
``build/views-eco1/`` share. The files of another part begin with its cell
name instead (``ercolano_compact.lef``, ``ercolano_compact_SS_late.lib``).

The LEF leaves M8 and M9 free for the chip. Its supply pins are the M7
straps described under Power. The SDC files name the register that the port
budgets count from (``-reference_pin``), so they can be read with the
netlist and the SPEF alone.

In the Liberty views of release 1.1, the compact part and the speed grade,
``VDD`` and ``VSS`` are ``pg_pin`` groups (``primary_power`` and
``primary_ground``). A ``voltage_map`` gives ``VDD`` the corner's nominal
voltage (0.63, 0.70 and 0.77 V at SS, TT and FF) and ``VSS`` 0 V, and every
signal pin and bus names the two as its ``related_power_pin`` and
``related_ground_pin``. Release 1.0's views have ``VDD`` and ``VSS`` as
plain pins.

In the GDS of those parts the library and the top cell are named after the
cell, and the via cells that the router generated carry the cell name as a
prefix (``ercolano_compact_VIA_VIA12``), since every part's layout would
otherwise name them alike. The
standard cells and the SRAM macros keep their names, which are the same in
every part. Note that the prefixed names reach 49 characters, over the 32
of classic GDSII (release note, section *Known weaknesses*).

Each corner's views are written in a session of their own with only that
corner loaded, from a copy of the block's functional SDC without
``set_driving_cell`` and ``set_load``. The model writer would otherwise
count the clock port's driver (about 25 ps) into every arc and add an
output's load to a table that the user indexes by load again. Three things
matter when the chip is timed from the views:

* The arcs include the block's clock tree (see Clocks and resets). The chip's
  clocks must be propagated. With an ideal clock, OpenSTA drops the tree's
  delay and times the block as if its registers were clocked at the pin.
* The arcs carry no on-chip variation, since the model writer leaves the
  SDC's derates out. The chip applies its own derates to them, as to any
  cell.
* The views come in pairs. The model writer gives each output one
  clock-to-output table, from the latest arrival. The earliest arrival at
  the same output comes sooner, mostly because the standard cells' Liberty
  files give early paths smaller pin capacitances, so a single view makes
  hold at the receiving register look better than it is. The early view is
  the late one with each clock-to-output table moved down by the block's own
  difference between its late and early arrival at that output (up to
  22.7 ps at SS, 15.9 ps at TT and 11.9 ps at FF in run ``full-4``). All
  other arcs are the same in both. The chip reads the pair for each corner,
  in OpenSTA with ``read_liberty -max ercolano_SS_late.lib`` and
  ``read_liberty -min ercolano_SS_early.lib``, or with ``-liberty_max`` and
  ``-liberty_min`` of ``define_scene``.

The scan ports have arcs in the functional views too, but ``scan_en`` has
none there, since those views are written with it held low. Release 1.1
adds a pair of scan shift views for each corner (``make views-eco1`` writes
them from the ECO's database into ``build/views-eco1/``
beside the functional views), for example
``ercolano_shift_SS_late.lib`` and ``ercolano_shift_SS_early.lib``, and
``ercolano_shift.sdc`` holds the matching constraints. They are written in
the same way from the shift mode, with both clocks at 100 MHz, ``test_mode``
high and ``scan_en`` free, and carry the setup and hold arcs of ``scan_in``
and ``scan_en`` and the clock-to-output arcs of ``scan_out`` against ``clk``
and ``hclk``, besides the functional ports at 100 MHz. For scan test the chip
reads the shift pair in place of the functional pair and clocks its
``scan_en`` driver with the shift clocks. One analysis then covers shift,
capture and the switch between them, because the ``scan_en`` arcs hold the
block's whole ``scan_en`` tree. The boundary and abutment checks read the
shift views as well when ``VIEW_MODES="func shift"`` is given, with
``CHECK_VIEWS=build/views-eco1`` and the ECO's database as ``BOUNDARY_ODB``.

The specification asks for boundary arcs within 10 ps of the block's own
timing. The boundary check compares the setup and hold slack of every port,
rise and fall, in the views with flat timing of the routed block at each
corner, and the views' clock tree latency with the routed tree. For run
``full-4`` (the last column from the same check run once more with the late
view read for min paths as well):

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup difference
     - Worst hold difference
     - Arcs beyond 10 ps
     - Late view alone, arcs beyond 10 ps
   * - SS
     - +2.6 ps
     - -2.6 ps
     - 0 of 1,992
     - 506 (hold up to +22.5 ps)
   * - TT
     - +2.3 ps
     - -2.3 ps
     - 0 of 1,992
     - 36 (hold up to +15.6 ps)
   * - FF
     - +2.2 ps
     - -2.2 ps
     - 0 of 1,992
     - 24 (hold up to +11.6 ps)

A positive difference means the view is optimistic. The last column reads
the late view for min paths too, as the chip would with one view a corner.

The figures in this section and under Load chain and Clocks and resets are
printed by the view checks, which run on ``build/views/`` and the routed
database of ``build/flow/``::

    make views
    make check-views check-boundary check-abutment

``make check-views`` holds the LEF against the layout (size, pins and their
shapes, supply pins on M7, obstructions on M1 to M7), the functional
Liberty views' pins, directions and area against the LEF, the netlist's
ports, the early views against the late ones, and the clocks of the two SDC
files, with the functional periods taken from the SDC beside the database.
It reads every Liberty view, the shift views too where ``VIEW_MODES`` names
shift, in OpenSTA and in Yosys, each in a session of its own. On views other
than release 1.0's it then checks the part's names and supply pins as
below. For other views or another database, name them with
``CHECK_VIEWS=``, ``VIEW_CELL=`` and ``BOUNDARY_ODB=``.
``python3 signoff/checks/views_bad_inputs.py`` runs the views, boundary and
abutment checks on damaged copies of the views (a moved chain pin, a
missing obstruction, slowed and sped-up arcs, a wrong clock latency, and in
the shift views a slowed ``scan_en`` arc and a missing file), and each must
fail.

``make check-view-parts`` reads the views of release 1.1, the compact part
and the speed grade together. It fails on a missing file, on a file or a
name inside it that does not carry its part's cell name, on a Liberty view
without a ``voltage_map``, ``pg_pin`` groups or related supply pins on every
signal pin and bus, on a generated GDS cell without the prefix, and on a
name that two parts share. The views of release 1.1 and the compact part
pass it with 65 names of their own and 0 misses. ``make check-views-bad``
runs the views check and this check on damaged copies of one part's views
(among them a missing ``pg_pin`` group, a missing ``related_ground_pin``, an
unprefixed via cell, a macro named after another part and a missing view),
and each of its 9 cases must fail. All 9 were caught.

Port budgets
============

Every port but the clocks, resets and test pins is timed against a budget,
the external delay that the block leaves to the chip, counted from the mean
arrival of its clock at the block's port registers. From release 1.1
``scan_en`` has a budget too, in scan shift. The budgets and the
register behind each port are listed in the interface specification,
section *Ports*. In short:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
     - Register inside
   * - ``chain_in``, ``chain_out``
     - ``clk``
     - 320 ps, 2 fF load
     - west and east chain registers
   * - ``ref_*``
     - ``clk``
     - 455 ps
     - walker's input register and ``ref_tready``
   * - ``shot_*``
     - ``clk``
     - 410 ps
     - emitter's output pair
   * - ``ahb_*``
     - ``hclk``
     - 1.6 ns
     - slave's registers
   * - ``scan_in``, ``scan_out``
     - ``clk`` (chains 0 to 6), ``hclk`` (chain 7)
     - a third of the ``clk`` period: 303 ps in func, 3.333 ns in scan shift
     - first and last flop of each chain
   * - ``scan_en``
     - ``clk`` and ``hclk``
     - 3.333 ns in scan shift, held low in func
     - ``SE`` of every scan flop and clock gate

Two inputs reach logic before a register. ``shot_tready`` drives the enables
of the output register and its skid buffer, and the AHB-Lite address phase
is decoded into the ``ahb_hreadyout`` register. Both fit their budgets with
the rest of the period. The port registers sit within 30 ps of their clock's
mean arrival at every corner, so the budgets hold for the chip whatever the
block's tree does inside.

AHB-Lite slave
==============

Each copy has its own slave on ``hclk``. It answers every transfer with zero
wait states and OKAY, takes every access as a 32-bit word (``ahb_hsize`` and
``ahb_haddr[1:0]`` are ignored), and decodes ``ahb_haddr[11:2]``, so a copy
needs a 4 KB window in the chip's address map.

During a fabric reset the slave holds ``ahb_hreadyout`` low, from the cycle
before its logic enters reset until the cycle after it leaves. The
specification does this so that no transfer is accepted while the slave is
in reset. The AHB-Lite convention is the opposite (a slave drives HREADYOUT
high in reset), so the chip's interconnect must not address a copy whose
``hresetn`` is low. A transfer that does will stall the bus until the reset
ends. Resetting the fabric of all copies together with the bus avoids this.

Software sequences
==================

Registers are named as in the interface specification, section *Control
registers*, where their offsets and bits are given.

Bring-up, for each copy ``k`` after both resets are released:

#. Write ``STRIPE`` with ``k``, then ``WINDOW_X``, ``WINDOW_Y`` and
   ``TILE_SHIFT``.
#. Poll ``STATUS`` until bit 1 reads 1, which means the configuration has
   landed in the core.
#. Once every copy has its stripe, load the tables over the chain: for each
   table a header word with the copy's stripe (or 15 for all copies), the
   table and the start address, then the data words in ascending order.
#. Write ``CTRL`` with ``0x1`` to set ``enable``. The copy then accepts
   references.

Until its ``STRIPE`` is written a copy decodes stripe 0, like every other
unconfigured copy, so the chain must carry no stripe-0 burst before all
twelve copies have their stripes. As an example of a chain word, the header
that opens the shot table at address 52 for stripe 3 is
``0x63_0000_0000_0000_0034`` (valid and header set, stripe 3, table 0).

Between jobs, software waits until ``STATUS`` bit 2 reads 0 (the copy is
idle), writes the configuration registers it wants to change and polls
``STATUS`` until bit 1 reads 1. Tables are loaded while the copy is idle. A
load during traffic is still written, but it sets ``busy_load`` in
``ERRORS``, and the references in flight get unspecified positions, sizes and
doses.

A flush clears every valid bit of the dose cache. ``CTRL`` holds ``enable``
and ``flush`` together, so a flush that must not stop the copy is written as
``0x3``, and ``0x2`` flushes and stops it. A load into the shot table,
directory, weights or correction table flushes the cache by itself.

After a core reset of one copy alone, the slave sends the configuration again
and the copy resumes with it. Chain words that arrive while the copy is in
reset are forwarded but not written, and raise no error. A valid word that
arrives after the reset and before the configuration has landed is not
written either, and it sets ``chain_early`` in ``ERRORS``. Software then
clears the bit and sends that copy's bursts again.
After a fabric reset alone, the copy keeps working with its old configuration
while the configuration registers read zero. Software holds the reference source, waits
until ``STATUS`` bit 2 reads 0, and writes ``STRIPE``, ``WINDOW_X``,
``WINDOW_Y``, ``TILE_SHIFT`` and finally ``CTRL``.

Compact part
============

The compact part, level ``ercolano_compact``, is the same frozen RTL and
netlist in a die 13.7% smaller, for a chip whose cost is set by the twelve
copies in a row (block plan, section *Floorplan*, subsection *Compact
derivative*; release note, section *Compact 1.0*). Its function, ports,
port budgets, clocks, modes, scan chains and software are those of release
1.1, so the sections above hold for it except where this section gives its
own numbers. A chip will normally use one of the two, and since their views
have names of their own it can also hold both.

Views
-----

``make signoff-compact`` builds the part from a clean checkout and writes
its views into ``build/views-compact/`` (``make compact-views``), the same
files as release 1.1's ``build/views-eco1/`` under the part's cell name:
GDS, LEF, early and late Liberty at SS, TT and FF in func and in shift
(``ercolano_compact_SS_late.lib``, ``ercolano_compact_shift_SS_late.lib``
and so on), netlist, SPEF, the SDC of each mode and the chain pin order.
The macro is ``ercolano_compact`` in the LEF, the Liberty views, the
netlist and the GDS, and the Liberty views have the ``pg_pin`` groups
described under Views. The netlist inside is the frozen one, with its top
module renamed. The chip reads, for example, ``read_liberty -max
ercolano_compact_SS_late.lib`` and ``read_liberty -min
ercolano_compact_SS_early.lib``.

Outline and pins
----------------

The die is 104.112 um wide and 166.050 um tall (17,287.8 um²), the core
0.540 um inside it on every side. Copy ``k`` is placed at ``x = k * W`` with
``W`` = 104.112 um, in orientation R0, edges touching, as for release 1.1.

The load chain runs on M4 below the shot banks: ``chain_in`` on the west
edge and ``chain_out`` on the east edge at the same heights, bit 0 lowest,
ten M4 tracks apart:

.. math::

   y_i = 0.780 + 0.480\,i \ \mathrm{um}, \qquad i = 0 \ldots 70

so bit 70 is at 34.380 um. The field offsets of the table under Load chain
scale by five (``payload`` over 0 to 30.240 um above bit 0, ``valid`` at
33.600 um).

The south edge holds ``ref_*`` west of the density window (x = 5.148 to
23.724 um, 0.144 um apart), the test and clock pins at its centre and the
AHB-Lite pins to the east:

.. list-table::
   :header-rows: 1

   * - Pin, west to east
     - Centre x (um)
   * - ``scan_in[7:0]``
     - 46.572 to 50.604, 0.576 um apart
   * - ``rst_n``, ``test_mode``, ``clk``, ``scan_en``
     - 51.180, 51.756, 52.332, 52.908
   * - ``scan_out[7:0]``
     - 53.484 to 57.516
   * - ``hresetn``, ``hclk``
     - 60.012, 60.444
   * - ``ahb_*``
     - 60.876 to 97.596, 0.432 um apart

``shot_*`` leave on the north edge between the dose banks (x = 21.3 to
82.8 um), shot 0 of each beat west of the centre and shot 1 east of it.

Power
-----

The M7 supply pins keep release 1.1's pitch: VDD at x = 3.564 + 10.8 n and
VSS at x = 2.540 + 10.8 n, ten of each (VDD to 100.764 um, VSS to
99.740 um). With the chip's M8 straps as assumed under Power (VDD at
y = 5.4 + 21.6 k, VSS at y = 16.2 + 21.6 k), the 166.05 um die holds eight
VDD rows (to 156.6 um) and seven VSS rows (to 145.8 um): 80 VDD and 70 VSS
feed points, the sources of the part's IR analysis. The part keeps its own
static drop at or under 2% of the supply (a goal of its sign-off), so the
chip grid and bumps have 1% of the 3% that the specification allows. Runs
``compact-1`` to ``compact-3`` read 1.557% (9.8 mV) on VSS and 1.334% on
VDD, both at the register file ``u_tag0``, with the specification's 1.5 mW
added for each SRAM.

Figures
-------

From the views and the own checks of run ``compact-3`` (release note,
section *Compact 1.0*):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Seam from the views, setup at 909 ps and hold
     - 490.1 ps, 191.6 ps
     - 621.2 ps, 130.9 ps
     - 690.8 ps, 97.2 ps
   * - ``clk`` arrival at the registers, earliest to latest
     - 227.5 to 271.2 ps
     - 
     - 139.2 to 183.1 ps
   * - ``hclk`` arrival at the registers, earliest to latest
     - 95.0 to 100.1 ps
     - 
     - 57.9 to 61.4 ps
   * - Views against the part's own timing, worst arc (func and shift)
     - 3.3 ps
     - 2.9 ps
     - 2.7 ps
   * - Hold inside a copy, flat timing of two abutted copies
     - +11.2 ps
     - 
     - +11.2 ps

The chain port registers arrive later than the ``clk`` mean, against which
the port budgets count: the west ones up to +20.1 ps at SS (+20.7 ps at
FF), the east ones up to +14.2 ps (+18.2 ps at FF). A late west register gives ``chain_in`` paths that much more
setup time and that much less hold margin; a late east register takes that
much from the time of ``chain_out`` paths. The views carry these arrivals,
and the seam timed from them keeps the margins above. The clock check reads
SS and FF only, so the TT cells of the arrival rows are empty.

Speed grade
===========

The speed grade, level ``ercolano_fast``, runs ``clk`` at 833 ps (1.2 GHz)
and is a drop-in for release 1.1: its outline, every signal pin's layer,
position and order and its M7 supply pins are release 1.1's, and its LEF
differs from release 1.1's only in the macro name (``make
check-dropin-fast``). Copies are placed as release 1.1's, at ``x = k * W``
with ``W`` = 112.050 um. The function, ports, software and the ``hclk``
and scan shift rates are release 1.1's. The port budgets are absolute and
do not change; the scan ports get a third of the period, 278 ps.

Use the views in ``build/views-fast/`` (``make fast-views``), named
``ercolano_fast``: ``ercolano_fast_SS_late.lib``,
``ercolano_fast_shift_SS_late.lib`` and so on, with ``pg_pin`` groups.
Read the grade's ``ercolano_fast_func.sdc``, which sets the 833 ps period,
never release 1.1's constraints. From run ``fast-1``:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Seam from the views, setup at 833 ps and hold
     - 348.1 ps, 181.3 ps
     - 501.4 ps, 119.6 ps
     - 584.5 ps, 81.2 ps
   * - ``clk`` insertion and skew
     - 289.4 ps, 40.2 ps
     -
     - 192.2 ps, 37.3 ps
   * - Views against the block's own timing, worst arc
     - 2.4 ps
     - 2.2 ps
     - 2.0 ps

Power at the workload is 55.9 mW at SS, against 52.2 mW for release 1.1,
and the block's static drop is 1.887% at ``u_tag0`` with the same feed
points as release 1.1. The chip grid carries the copies' current too, so a
chip grid that held 1% with release 1.1 reads about 1.07% with the grade.
The chip must analyse its grid again at the grade's current before it uses
the grade; the block keeps its own drop under 1.9%.

Estimates and what was not run
==============================

The SRAMs are the platform's fake macros, with typical timing only. Every
path that touches them is timed with that view at all three corners and a
10% derate in place of the 5% of the standard cells, so those slacks are
estimates. The register files' Liberty power is the fake model's, and
sign-off adds the specification's 1.5 mW for each SRAM on top, so the IR
drop at the macros is an estimate as well.

Flat timing of two abutted copies (``make check-flat``, run record *Flat
timing of two abutted copies*) reads hold at most 1.7 ps worse than the block
alone at FF, and 2.6 ps worse at one endpoint at SS. All of that loss is on
paths from or to budgeted ports, because the chip's clock driver counts early
on the reference register's side and late on the other, while no path inside
a copy reads more than 0.11 ps worse. The hold target inside the block is
therefore 6 ps, the least that the specification allows. Release 1.0 keeps
4.5 ps at FF. Release 1.1 reaches +7.3 ps at FF in sign-off by ECO (release
note, section *Release 1.1*), and the same check on its database reads
+6.6 ps inside a copy at FF and +23.3 ps at SS, in both modes, with no miss
inside a copy or at the seam. A hardened copy cannot be repaired at the
chip, so flat timing of the chip must find no hold miss inside a copy.

The block's IR drop was analysed only from the feed points assumed above.
No dynamic drop, electromigration or current-density analysis was run. No
ATPG was run. The scan chains were checked for shift only. The functional
Liberty views have no arcs on ``scan_en`` and ``test_mode``, and the shift
views none on ``test_mode``. Release 1.0's views have plain supply pins,
not ``pg_pin`` groups. Without the shift views the seam in scan shift is
timed with the functional arcs.
