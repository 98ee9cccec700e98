Speed grade trials at 833 ps
============================

The speed grade starts from release 1.1's floorplan, pins and grid, with
the compact derivative's clock hook and repair (``scan_en`` timed in both
modes, hold margin 15 ps) at 833 ps. Each trial was judged with ``make
fast-trial`` at placement, after the clock tree and at global route: the
worst setup slack of each path family of the plan at SS in func, read with
the grade's own mode files, the SLVT share, the standard cell area, the
hold buffers and the routing overflow. All runs used eight threads in the
working build folder, at commit 92e4713 or the scripts just before it.

Synthesis at 833 ps
-------------------

ABC's delay script was given ``-D 833`` and mapped the frozen RTL to the
same netlist as at 909 ps, byte for byte (``1_2_yosys.v`` sha1
a703d96842be). The delay target only changes the mapping where ABC finds
slack to trade, and at 909 ps it already mapped every cone for delay. The
starting utilization is therefore release 1.0's, 55.99% (at most 58%
allowed), and the floorplan check passes on the grade's floorplan.

Trial 1: release 1.1's floorplan at 833 ps
------------------------------------------

After the placement repair (57 endpoints, all in the lane multipliers,
from -70.7 ps to +4.7 ps with seven sizings) every family met on
placement parasitics and ideal clocks. The first CTS run read the released
clock hook by mistake, at 909 ps, and was run again with the grade's hook.

The database that the clock tree stage wrote read -40.1 ps of setup at SS
and -33.8 ps of hold at FF in a new session, where the hook's own last
report in the session that built the tree had given +1.4 ps and +15.0 ps.
Both worst paths start at ``u_emitter/lane_taps`` behind two rebuilt
leaves (``clkbuf_leaf_253_clk_regs`` and ``..._254_...``, 103 ps and 90 ps
of leaf delay), so the hook's repair had worked on timing that no longer
matched its tree. Repair at global route brought the block to -3.4 ps.

Trial 2: repair on the built tree in a session of its own
---------------------------------------------------------

``flow/fast/cts_repair.tcl`` loads the saved clock tree database in a new
session and runs repair once more before global routing. It found 98 setup
and 612 hold endpoints, took the block from -40.1 to -27.9 ps of setup and
from -33.8 to +10.2 ps of hold, and global route ended with every family
met and no overflow. This is the flow that ``make signoff-fast`` runs.

.. list-table:: Worst setup slack at SS in func by family (ps)
   :header-rows: 1

   * - Family
     - Trial 1, placed
     - Trial 1, tree
     - Trial 1, global route
     - Trial 2, global route
   * - tag loop, all endpoints
     - +42.3
     - +2.4
     - +9.9
     - +9.5
   * - tag loop to ``lru`` / ``decide_tag0/1``
     - +42.3 / +49.3
     - +18.4 / +2.4
     - +9.9 / +14.2
     - +9.5 / +21.4
   * - tag loop to ``head_word`` / slot words / tag write enables
     - +73.1 / +92.1 / +66.1
     - +20.6 / +13.7 / +40.3
     - +24.9 / +39.9 / +56.8
     - +25.3 / +45.5 / +61.2
   * - ports, inputs (worst)
     - +27.3
     - +8.8
     - -2.4
     - +1.9
   * - ports, ``shot_tready`` / ``ref_tvalid``
     - +27.3 / +61.8
     - +11.4 / +8.8
     - +5.1 / -2.4
     - +5.2 / +5.6
   * - ports, outputs
     - +168.0
     - +165.6
     - +154.9
     - +155.0
   * - lane multiply
     - +1.8
     - -40.1
     - -3.4
     - +0.7
   * - queue round trip (``queue_valid`` to ``head_word``)
     - +17.3
     - +54.0
     - +44.8
     - +42.6
   * - chain ports, in / out
     - +400.1 / +291.1
     - +249.5 / +255.5
     - +238.7 / +268.9
     - +98.5 / +268.2
   * - whole block, setup WNS / TNS
     - +1.8 / 0
     - -40.1 / -621.7
     - -3.4 / -13.7
     - +0.7 / 0
   * - hold WNS at FF, func
     - +0.6
     - -33.8
     - +13.6
     - +14.0
   * - cells, SLVT share
     - 42,229, 15.2%
     - 47,329, 18.2%
     - 47,418, 18.4%
     - 47,872, 18.2%
   * - standard cell area (um²)
     - 5,959.5
     - 6,546.5
     - 6,555.8
     - 6,603.0
   * - hold buffers
     - 68
     - 2,737
     - 2,802
     - 3,261
   * - overflow
     - 
     - 
     - 0
     - 0

The SLVT share stayed under 19% of the 35% allowed, so no family needed
SLVT or sizing beyond what repair chose, no fan-out net was split by hand
and no register got useful skew. The lookup stays where release 1.0
placed it, between the tag pair and the emitter. Both global routes leave
M3 at 43% and M2 at 33% of their capacity, and the congestion maps
(``runs/fast-trial-1.png``, ``runs/fast-trial-2.png``) show no hot spot
beyond the lane band that release 1.0 already had.

Trial 2 meets setup at global route by only +0.7 ps and adds 459 hold
buffers over trial 1, which the extra repair placed before routing.
Detailed routing usually costs a few picoseconds, so the grade relies on
the last fix on the routed database for the remainder.

The last fix, probed at global route
------------------------------------

``flow/fast/eco.tcl`` swaps threshold-voltage flavours of data cells only
(registers, clock gates, clock tree cells and macros stay as they are) and
reads each mode from its own files on a database loaded without the flow's
constraints. Its probe (``ECO_PROBE=1``) runs the same rounds on a global
route database with the estimated parasitics written to SPEF and read
back, so that a swap leaves every other net's parasitics as they are.

The probe ran on trial 1's global route database, where the SPEF read back
gives +2.4 ps of setup at SS (the in-memory estimate had given -3.5 ps).
With nothing failing, the rounds would have had nothing to do, so the probe
raised the setup target to 15 ps (``ECO_SETUP_TARGET=15``):

.. code-block:: text

   ECO: 9400 registers, clock gates, clock tree cells and macros left alone
   ECO before in func at slow: setup WNS 2.4 ps, TNS 0.0 ps, hold WNS 35.3 ps
   ECO before in func at fast: setup WNS 151.3 ps, TNS 0.0 ps, hold WNS 12.6 ps
   ECO before in shift at fast: hold WNS 12.6 ps
   ECO round 1: 0 hold endpoints under 7.0 ps, 108 swaps
   ECO round 1 in func at slow: setup WNS 15.1 ps, TNS 0.0 ps, hold WNS 35.3 ps
   ECO round 1 in func at fast: setup WNS 161.4 ps, TNS 0.0 ps, hold WNS 12.6 ps
   ECO round 1 in shift at fast: hold WNS 12.6 ps
   ECO round 2: 0 hold endpoints under 7.0 ps, 0 swaps

Hold at FF stayed at +12.6 ps in both modes through 108 swaps. Two earlier
versions of the script did not hold it. Checking only each swapped cell's
own outputs let hold fall from 13.7 to 9.2 ps, because a faster flavour
also changes the load on its driver and so the hold of sibling paths. On
parasitics estimated in memory, a swap and its undoing re-estimated the
touched nets and left hold at 10.2 ps with no swap kept, which is why the
probe now writes the estimate to SPEF and reads it back.
