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

Outline and placement
=====================

The die is about 112 um wide and 179 um tall, with the core 0.540 um inside
it on every side. Synthesis sets the size (56% utilization, height 1.6 times
the width), so it moves a little with the RTL, and the exact outline and pin
positions are those of the LEF view. The positions below are from the present
placement.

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

and ``y0`` is 43.548 um in the present placement. For example, payload bit
37 sits 3.552 um above bit 0 on both edges.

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
received ``2k`` cycles earlier. The chip's loader drives copy 0's
``chain_in`` with a word, valid or idle, in every cycle. The east end of copy
11 needs no load beyond its pins and may be left open or observed.

The seam between two copies is a path from one copy's east register to the
next copy's west register, with nothing but the two copies' port buffers on
the way. Each side budgets 320 ps of the 909 ps period for the other, against
a load of 2 fF. The abutment check (``make check-abutment``) times two copies
from their Liberty views alone at SS and FF and reports the setup and hold
slack of the seam. The clock skew that the chip's tree leaves between
neighbouring copies comes straight off that slack, so the chip must keep it
below the hold slack that the check reports at FF.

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
tree to 350 ps of insertion delay and 80 ps of skew at SS. The Liberty views
carry that delay, so the chip balances its tree to the copies' ``clk`` pins
and lets the views account for the rest.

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
workload. The specification allows 3% of static drop per rail. The routed
block of run ``full-1`` reads 3.62% on VDD and 3.35% on VSS at ``u_tag1``,
so this target is still open. The drops of the block and
the chip grid add, so the block aims at 2% from these feed points and leaves
1% for the chip's M8 and M9 grid and its bumps. A chip grid with a coarser M8
pitch, or with straps that miss some M7 pins, lengthens the path inside the
block, and the block's drop must then be analysed again with those sources.

Views
=====

The hand-off holds the GDS, the LEF abstract, the Liberty views at SS, TT and
FF, the netlist, the SPEF and the SDC. The LEF gives the outline, the pins
above and obstructions on M1 to M7.

Each Liberty view is written in its own session with one corner loaded, from
a copy of the block's SDC without ``set_driving_cell``, because the model
writer would otherwise count the clock port's driver (about 25 ps) into
every arc. Three things matter when the chip is timed from the views:

* The arcs include the block's clock tree (``min_clock_tree_path`` and
  ``max_clock_tree_path`` on ``clk`` and ``hclk``). The chip's clocks must be
  propagated. With an ideal clock, OpenSTA drops the tree's delay and times
  the block as if its registers were clocked at the pin.
* The arcs carry no on-chip variation, since the model writer leaves the
  SDC's derates out. The chip applies its own derates to them, as to any
  cell.
* A clock-to-output arc has one table, taken from the late path. Its early
  arrival can be earlier than the view says, which makes hold at the
  receiver look better than it is. The boundary check (``make
  check-boundary``) compares every arc of the views with flat timing of the
  routed block at each corner and shows that difference. Where it exceeds
  10 ps on a hold arc, the chip must leave that much hold margin at the
  receiving register.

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
while the registers read zero. Software holds the reference source, waits
until ``STATUS`` bit 2 reads 0, and writes ``STRIPE``, ``WINDOW_X``,
``WINDOW_Y``, ``TILE_SHIFT`` and finally ``CTRL``.
