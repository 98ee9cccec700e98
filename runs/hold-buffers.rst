Hold buffers and scan stitching by clock gate
=============================================

Run full-2 left 4,526 hold buffers in ``4_cts.odb``. The post-tree repair
inserted 4,463 of them (the other 63 came from the repair on the legal
placement), and routing added 170 more, so ``6_final.odb`` holds 4,696. That
is about 9% of the placed cells and 344 um² of area, and the routed block
still ends at +1.3 ps of hold at FF. We sorted the buffers by the endpoint
they protect, found the cause of the largest class in the scan stitching,
and changed the stitching.

Breakdown of run full-2
-----------------------

A hold buffer is an instance named ``hold<n>`` (the repair's own name, with
the unit's prefix where it lies inside one). From each buffer we followed
its output through any further hold buffers to the pins it drives. A buffer
that drives an ``SI`` pin counts as a scan hop, one that drives a macro pin
as an SRAM input, one that drives ``D`` of a register as functional. A
buffer that drives logic was followed through that logic to the first
register, macro or port, and counts by what it found there, SRAM first. No
buffer was left outside the three classes. The unit is the top-level
instance (``u_*``) of that endpoint.

The worst hold slack is that of every endpoint of the class, read on the
routed database with its SPEF at FF (BC Liberty of the three Vt flavours),
with ``func.sdc`` or ``shift.sdc`` ahead of ``ercolano.sdc`` and propagated
clocks.

.. list-table:: Hold buffers of run full-2 by endpoint class
   :header-rows: 1

   * - Class
     - Buffers, ``4_cts``
     - Area, ``4_cts`` (um²)
     - Buffers, ``6_final``
     - Area, ``6_final`` (um²)
     - Worst hold at FF, func
     - Worst hold at FF, shift
   * - scan hops (``SI``)
     - 3,276
     - 238.8
     - 3,416
     - 249.1
     - +1.3 ps
     - +7.9 ps
   * - SRAM inputs
     - 666
     - 50.4
     - 674
     - 50.9
     - +5.9 ps
     - +5.9 ps
   * - functional ``D``
     - 584
     - 42.6
     - 606
     - 44.2
     - +7.5 ps
     - +12.6 ps
   * - other
     - 0
     - 0
     - 0
     - 0
     -
     -
   * - total
     - 4,526
     - 331.8
     - 4,696
     - 344.2
     - +1.3 ps
     - +5.9 ps

In shift mode, 4,367 of the ``SI`` pins had no hold check at all (see the
last section), so the shift figure for scan hops covers the other 3,043. The
worst endpoint in functional mode is a scan hop
(``u_chain/g_correction[62].row[6]$_DFF_P_/SI``), because ``scan_en`` at 0
does not switch off the hold check on ``SI`` in the SDFH model.

.. list-table:: Hold buffers of run full-2 by unit, ``6_final``
   :header-rows: 1

   * - Unit
     - Scan hops
     - SRAM inputs
     - Functional
     - Total
   * - ``u_chain``
     - 1,271
     -
     - 251
     - 1,522
   * - ``u_lookup``
     - 1,308
     -
     - 10
     - 1,318
   * - ``u_emitter``
     - 526
     -
     - 4
     - 530
   * - ``u_walker``
     - 25
     -
     - 331
     - 356
   * - ``u_dose0``, ``u_dose1``
     -
     - 505
     -
     - 505
   * - ``u_lane``
     - 167
     -
     - 7
     - 174
   * - ``u_shot0``, ``u_shot1``
     -
     - 100
     -
     - 100
   * - ``u_density``
     -
     - 63
     -
     - 63
   * - ``u_cdc``, ``u_context``, ``u_ahb``, ``u_tag1``
     - 119
     - 6
     - 3
     - 128

The SRAM inputs are counted under the macro's wrapper. Most of them are
write data that leaves an emitter register through one inverter and enters
``u_dose0`` or ``u_dose1``. The functional buffers of ``u_walker`` and
``u_chain`` sit behind the ``ref_*`` and ``chain_in`` input ports, whose
minimum input delay of 0 is counted from the registers' mean clock arrival.

Cause
-----

The stitching cut the ``clk`` registers into seven strips of equal count
from west to east and ran each chain up the west half of its strip and down
the east half. That keeps hops short (1.6 to 3.2 um on average in the
``clk`` chains) but ignores the clock gates. There are 175 gates, from the
lookup's eight gates of 131 registers each and the emitter's 624 fill
registers down to groups of 8, and their registers are mixed with the 3,160
ungated ones all over the block. In full-2, 3,221 of the 7,402 hops went
from a register of one gate to a register of another gate, or to an ungated
one.

Such a hop's launch and capture clocks share only the top of the tree. The
post-tree hook delays every gate's branch until its registers are no more
than 8 ps early on average, but single leaves of two branches still differ
by more than a direct ``QN`` to ``SI`` hop can absorb, once repair asks for
10 ps of hold margin on top of the 8 ps hold uncertainty. Of the 2,749 scan
endpoints that got a hold buffer in full-2 (traced on ``4_cts.odb``), 2,638
were hops between two gates and only 111 were hops within one gate:

.. list-table:: Scan hops of run full-2
   :header-rows: 1

   * - Hop
     - Hops
     - With hold buffers
   * - between two clock gates (or gate and ungated)
     - 3,221
     - 2,638 (82%)
   * - within one clock gate or within the ungated registers
     - 4,181
     - 111 (3%)

Fix
---

``flow/scan_stitch.tcl`` now orders each clock's scan registers by clock
gate and then by location, and cuts the seven ``clk`` chains from that one
order at equal counts:

* Registers of one gate stay together. The gates (and the ungated registers
  as one group) come in the order of their centres along a Hilbert curve
  over the die, and each group runs in whichever direction starts nearer the
  last register of the group before it.
* Within a group the registers follow the same curve. Any stretch of a
  Hilbert order lies within a compact patch, so consecutive registers mostly
  share a clock leaf.
* A gate's registers are first halved across their longer side until a patch
  spans at most 30 um (half perimeter), and the patches run one after the
  other. This is the rule by which the pre-tree hook clones clock gates (see
  below), so that with clones a hop crosses from one clone to the next only
  at a patch boundary. Without clones it costs nothing, since the patches of
  a gate stay together.

The ``clock_port`` procedure, which the stitching and the floorplan check
both need, moved to ``flow/common.tcl``, which both source.

With the new order, 175 of the 7,402 hops change clock gate, against 3,221
before. The hops are longer: the hop wire is 22.2 mm in all, against 17.1
mm, with up to 5.2 um on average in the chain that crosses the small gates
of ``u_chain``. The ``hclk`` chain, which has no gates, went from 2.4 mm to
0.6 mm. A chain no longer starts and ends near its ports, because its first
and last registers lie wherever its share of the order begins and ends.

Results
-------

The flow was run from global placement through the clock tree in
``build/hold-h3`` on four threads, starting from the floorplan database of
full-2. The flow scripts, ``config.mk`` and SDC were those of run full-2,
and only the stitching differed. A first run with the stitching of full-2
gave exactly full-2's figures (3,410 endpoints, 4,463 buffers, the same
slacks), so the two columns below differ by the stitching alone. Figures are
the repair's own view at the end of the post-tree hook (placement
parasitics, slow and fast corners).

.. list-table:: Clock tree stage, full-2 against the new stitching
   :header-rows: 1

   * - Figure
     - Full-2
     - Stitched by clock gate
   * - hops that change clock gate
     - 3,221
     - 175
   * - hold endpoints before repair
     - 3,410
     - 855
   * - hold buffers inserted after the tree
     - 4,463
     - 1,404
   * - hold buffers in ``4_cts.odb``: scan, SRAM, functional
     - 3,276, 666, 584
     - 215, 646, 608
   * - hold buffer area in ``4_cts.odb``
     - 331.8 um²
     - 109.0 um²
   * - design area after repair
     - 11,647 um²
     - 11,425 um²
   * - setup WNS, TNS after repair
     - +1.3 ps, 0
     - +0.2 ps, 0
   * - hold WNS after repair
     - +9.7 ps
     - +9.8 ps

The count of gate changes is taken on full-2's global placement for both
orders. Setup is as thin as before and ends at the same kind of register, a
lane product (``u_lane[0].u_dose_lane/product[4][12]``), not on a scan path.
The 215 scan buffers left serve 204 hops, 111 of them within one gate and 93
between gates.

The project's scan shift check passes on the new database::

  $ make check-scan SCAN_ODB=build/hold-h3/results/asap7/ercolano/stitch2/4_cts.odb CHECKS_WORK=build/hold-h3/checks
  PASS scan shift: 8 of 8 chains, 7410 flops, 1100 clocks simulated

The floorplan check on the globally placed database finds every chain
complete, on its planned clock, with all 7,410 scan flops on a chain.

With the clock gate clones
--------------------------

The pre-tree hook now clones clock gates by location (108 to 112 clones) and
the flow reads a repair SDC with a fanout bound. We ran both stitchings with
these scripts as well, again from full-2's floorplan database. A first
version of the new stitching, without the 30 um patches, left 501 scan
buffers there, because a hop between two clones of one gate behaves like a
hop between gates. Ordering the patches as the clones are cut brought that
down:

.. list-table:: Clock tree stage with clock gate clones
   :header-rows: 1

   * - Figure
     - Stitching of full-2
     - By gate
     - By gate and patch
   * - hold endpoints before repair
     - 3,233
     - 1,105
     - 934
   * - hold buffers inserted after the tree
     - 4,251
     - 1,751
     - 1,523
   * - setup WNS, hold WNS after repair
     - +0.7 ps, +9.4 ps
     - +3.5 ps, +9.6 ps
     - +2.0 ps, +9.8 ps

SRAM inputs
-----------

After the stitching change the SRAM inputs are the largest class (646
buffers), mostly the write data of ``u_dose0`` and ``u_dose1``. The
post-tree hook hangs each SRAM clock buffer on the parent net of the nearest
ungated leaf, so the macro clock arrives with the leaves plus its own
buffer's delay into 25 fF. We measured the arrivals on the database of the
first version of the stitching (by gate, without patches), with M5 clock
wires as the flow estimates them:

.. list-table:: SRAM clock pins against the mean of the ``clk`` registers
   :header-rows: 1

   * - Corner
     - Registers
     - SRAM pins, at the leaves' parent
     - SRAM pins, one level higher
   * - SS
     - 270.5 to 311.5 ps, mean 283.2
     - +8.5 to +31.6 ps
     - -27.8 to -14.2 ps
   * - FF
     - 163.7 to 199.5 ps, mean 173.1
     - +3.9 to +26.3 ps
     - -16.3 to -2.1 ps

So every macro clock is late against the registers that launch its inputs.
We tried hanging each SRAM buffer one level higher in the tree, on the input
net of the leaf's parent buffer, with everything else unchanged (same
placement). The SRAMs then arrive one buffer stage earlier, and the spread
over registers and SRAMs at SS is 57.3 ps (256.5 to 313.8 ps), inside the 80
ps bound of the specification:

.. list-table:: Clock tree stage, SRAM clock buffer one level higher
   :header-rows: 1

   * - Figure
     - At the leaves' parent
     - One level higher
   * - hold endpoints before repair
     - 888
     - 634
   * - hold buffers inserted after the tree
     - 1,518
     - 989
   * - hold buffers: scan, SRAM, functional
     - 231, 691, 660
     - 231, 134, 688
   * - setup WNS, hold WNS after repair
     - +1.3 ps, +9.5 ps
     - +2.7 ps, +10.0 ps
   * - design area after repair
     - 11,435 um²
     - 11,396 um²

The SRAM buffers fall from 691 to 134. The read data now leaves the macros
earlier, which adds 28 functional buffers behind them and gives some setup
back. This change belongs to the post-tree hook and was not made there.

Not checked
-----------

The runs stop after the clock tree: nothing was routed, and sign-off was not
run on the new databases, so the routed hold at FF with the new stitching is
not known. The worst hold slack per class was read on full-2's routed block
only. In shift mode that reading has no hold check at all on 4,367 of the
7,410 ``SI`` pins, whose slack reads as infinite. In the one case we traced
(``u_cdc/cfg_flush``), the launching register (``u_lookup/head_word[66]``)
receives ``clk`` with ``SE`` at 1, yet its ``QN`` carries no arrival. We did
not find out why. The SRAM clock experiment was run once, from the placement
of the first version of the stitching, and its effect on the routed tree was
not measured.

Run ``full-4``
--------------

``make signoff`` from a clean checkout of ``60c9f21`` carried the stitching
by clock gate and Hilbert curve, the clock gate clones and the fanout bound.
The post-tree repair inserted 1,523 hold buffers (run ``full-2``: 4,463),
global routing 57 more, and the ECO stage swapped 3 cells to a slower
flavour, which took the flow's own hold figure from +0.8 ps to +6.9 ps.
Sign-off read the routed block:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full-2``
     - ``full-4``
   * - hold buffers, post-tree repair and routing
     - 4,463 and 170
     - 1,523 and 57
   * - placed cells, cell area
     - 48,045, 6,563 um²
     - 46,001, 6,439 um²
   * - hold slack at FF, SS (sign-off, both modes)
     - +1.3 ps, not recorded
     - +4.5 ps, +14.6 ps
   * - setup slack at SS (sign-off)
     - +6.2 ps
     - +24.6 ps

The worst hold path at every corner is ``scan_in[5]`` to the ``SI`` pin of
``u_chain/g_directory[60].row[4]``, a path from an input port. Hold inside the
block keeps 4.5 ps at FF. The ECO's target of 6 ps (``flow/eco.tcl``: hold
inside a block can read 4 to 6 ps worse in flat timing at the top than alone)
was met in the flow's own figure and reads 1.5 ps less in sign-off, so the
chip's flat timing may find hold misses of up to 1.5 ps inside a copy. The class and unit
breakdown above was not taken again on ``full-4``.
