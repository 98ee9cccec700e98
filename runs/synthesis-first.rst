First synthesis at two lanes
============================

The first complete RTL (``LANES = 2``) was synthesized with ``make synth``:
Yosys with the slang front end, hierarchical, mapped at the slow corner (WC)
to LVT, RVT and SLVT cells with ABC's delay script and no adder map. It took
under two minutes.

The netlist has 43,151 standard cells and the seven SRAM macros. Standard
cells cover 5,498 um² and the macros 5,033 um². There are 7,444 flops (a
sixth of the cells) and 175 clock gates. ABC left 3,468 buffers in the
netlist, which the placer removes before it places and rebuffers from the
layout, so the cell count after placement is the better figure.

.. list-table:: Cells by unit in the synthesized netlist
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um²)
     - Flops
   * - ``u_emitter``
     - 8,874
     - 1,155.1
     - 1,776
   * - ``u_lookup``
     - 7,059
     - 992.8
     - 1,712
   * - ``u_lane[0].u_dose_lane``
     - 5,832
     - 654.9
     - 241
   * - ``u_lane[1].u_dose_lane``
     - 5,612
     - 624.6
     - 241
   * - ``u_chain``
     - 4,918
     - 791.3
     - 2,062
   * - ``u_walker``
     - 4,339
     - 466.4
     - 358
   * - ``u_context``
     - 3,622
     - 449.5
     - 482
   * - ``u_cdc``
     - 2,113
     - 272.8
     - 466
   * - ``u_ahb``
     - 748
     - 86.5
     - 100
   * - ``u_core_reset``, ``u_fabric_reset``
     - 22
     - 3.0
     - 6
   * - top level (ties)
     - 10
     - 0.7
     - 0
   * - all standard cells
     - 43,151
     - 5,497.7
     - 7,444

The plan assumed about 48,000 cells and 7,000 um², so the block is about a
fifth smaller than planned. The sign-off limits give a planned size of
96,000 cells, twice the 48,000 placed cells that the requirements name, so
the size check allows up to 144,000 synthesized cells and does not hold the
block to its intended size. We first listed that in ``signoff/pending``, and
later removed the row: the limit is a ceiling on synthesized cells, set
high so that synthesis settings cannot fail it, and the 48,000 placed cells
of the specification are an estimate, which the README reports as a figure. Most of the area is the emitter's output and skid registers, the
lookup's placement queue and tag bypass, the chain's flop tables
(directory, weights, correction: 2,062 flops), and the two lanes'
multipliers. The two lanes differ by 220 cells because synthesis keeps each
instance as a module of its own and optimizes them apart.

The counts come from the synthesized database
(``build/flow/results/asap7/ercolano/base/1_synth.odb``), with each cell
assigned to the unit that its instance name starts with. The SRAM wrappers
hold only their macro.

Lane count
----------

We keep ``LANES = 2``. One lane would remove one ``cax_lane`` (about 5,700
cells and 640 um²) and leave about 37,400 cells, further from 48,000 than the
43,151 of two lanes, and it would double the miss cost. A third lane cannot
be fed, because the two single-port shot-table banks give two entries a
cycle. The block therefore stays about 10% under the planned cell count
after placement (41,453 placed cells). Nothing was added to reach the size.
