Clock tree and repair on the built tree
=======================================

The clock tree stage starts from the legal placement and ends with a
repaired, legal database (``4_cts.odb``). ``flow/cts.tcl`` runs before the
tree builder and ``flow/cts_post.tcl`` after it, with the stock repair after
the tree switched off (``SKIP_CTS_REPAIR_TIMING = 1``):

#. The east chain registers go to the east edge (``flow/chain_east.tcl``),
   and the placement is legalized.
#. The nine SRAM clock pins leave the ``clk`` net, and clock wires are
   estimated on M5 (``set_wire_rc -clock -layer M5``).
#. TritonCTS builds both trees from SLVT buffers (``BUFx4``, ``BUFx8``,
   ``BUFx12f``).
#. Each SRAM clock pin gets a buffer of its own, hung on the parent net of
   the nearest ungated leaf, so it sits at the leaves' depth and no register
   shares its 25 fF.
#. Gated branches that arrive early get buffers ahead of their clock gate.
#. The SDC is read again with ``::clock_tree_built`` set, so the port budgets
   count from the registers' mean arrival, and setup and hold are repaired
   at both corners, followed by detailed placement.

East chain registers
--------------------

In the placed database the 71 east chain registers (``chain_east``, which
drive ``chain_out``) were spread from x = 41 to 107 um, five of them west of
the centre. The wire from a west register to its east twin and on to the
``chain_out`` pin is one straight line, so wirelength gives the placer no
reason to put the east register anywhere in particular along it. The clock
net pulls such a register towards the middle. The script now moves each east
register, and the inverter and port buffer behind it, to its pin's height at
the east edge before the tree is built. All 71 then sit between x = 100 and
111 um, and the chain registers' spread fell from 27.4 to 19.5 ps at SS.

Gated branches
--------------

The first complete run repaired hold with 6,776 violating endpoints at the
start and was stopped after 5,700 iterations and 6,375 buffers, with the
worst hold slack stuck at -25.7 ps::

  [INFO RSZ-0046] Found 6776 endpoints with hold violations.
       5720 |       0 |    6375 |            0 |    +4.1% | -25.689 | -2872.671 | u_lookup/stored[1]$_SDFFE_PN0P_/SI

Nearly all were scan hops (``QN`` to the next ``SI``) between a register of a
big gated group and an ungated neighbour. The builder treats the 175 clock
gates as sinks of their own tree and gives the big gated groups shallow
subtrees, so at SS (placement parasitics, M5 clock wires) they arrived about
30 ps before the ungated registers:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Mean latency at SS (ps)
   * - ``u_lookup`` slot words (eight gates)
     - 917
     - 249
   * - ``u_emitter`` fill registers
     - 624
     - 250
   * - lane products and partial sums
     - 134
     - 254 to 257
   * - ungated registers
     - 3,169
     - 282

``cts_post.tcl`` now measures the mean latency below every clock gate and
puts a ``BUFx2`` (SLVT) ahead of each gate whose registers are more than 8 ps
early, repeating until none is. Three rounds placed 35 buffers. The hold
repair then started from 3,288 endpoints and finished with 4,236 hold
buffers.

Results
-------

Figures from the project's clock check (``make check-clock``, platform
clock wire estimate) on ``4_cts.odb``, and from the stage's own log.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before balancing
     - After
   * - ``clk`` insertion at SS, registers and SRAMs
     - 316 ps
     - 317 ps
   * - ``clk`` skew at SS over the registers
     - 67 ps
     - 44 ps
   * - chain registers' spread, SS and FF
     - 19.5, 19.1 ps
     - 19.5, 19.1 ps
   * - worst port register against the ``clk`` mean, SS
     - +24.9 ps (east chain)
     - +15.7 ps (east chain)
   * - ``hclk`` registers at SS
     - 97.5 to 108.4 ps
     - 97.5 to 108.4 ps
   * - hold endpoints before repair
     - 6,776
     - 3,288
   * - setup WNS and hold WNS after repair (flow's view)
     - not finished
     - +8.9 ps, +9.0 ps
   * - standard cells, area
     -
     - 47,647, 6,537 um²

Every clock check passes at SS and FF. The SRAM clock pins arrive at 290 to
304 ps at SS, against a register mean of 282 ps. Note that the stage log's
``report_clock_skew`` reads 181 ps, because it counts the clock gates' own
clock pins as endpoints.

After the macros moved onto the M4 tracks (record *SRAM pins off the M4
tracks*), the placement and the tree were built again. The tree came out
different: balancing took 53 buffers, repair 4,379 hold buffers, and the
flow's view was +16.9 ps of setup and +9.7 ps of hold. The clock check with
the platform's clock wire estimate (51 ohm/um) now fails on the chain
registers, while the same database with M5 wires, which is where the router
puts the tree, passes:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Platform estimate
     - M5 estimate
   * - ``clk`` registers
     - 270.7 to 345.0 ps, mean 288.0
     - 269.0 to 302.2 ps, mean 279.4
   * - chain registers' spread
     - 42.5 ps
     - 22 ps
   * - east chain registers against the mean
     - up to +32.2 ps
     - up to +12.6 ps

The east chain sits in the far south-east corner of the tree, so it gains
the most from fast clock wires. Whether it holds can only be read from the
extracted routed block.
