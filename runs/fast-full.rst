Speed grade: full run
=====================

Run ``fast-1`` was ``make signoff-fast THREADS=8`` in a clean clone of
``92e4713`` with an empty build folder. It took 2 h 5 min, of which
detailed routing took 57 min. The clone was brought to ``60704af`` before
the last-fix stage began; the files changed between the two commits are
that stage's script and the Makefile's ``release-inputs`` target, so every
earlier stage hashed the same inputs. The make ended with exit 2 because
sign-off failed on power: the bench runs the workload at the first clock of
the design file, 909 ps. With ``power.workload`` set to run it at 833 ps,
``signoff run --only power,ir,goals`` passed (55.89 mW, IR 1.887%), and
``signoff run --record`` on the same build gave ``SIGNOFF PASS
ercolano_fast: 28 passed``. ``signoff run --release`` from a clean clone of
``2934387`` beside the working checkout, on the same build, gave ``SIGNOFF
PASS ercolano_fast: 30 passed`` with lock, goals and record passing.

The tree stage's database reproduced trial 2 (-40.1 ps setup and -33.8 ps
hold before the repair in a new session), and global route read -0.4 ps
with the flow's constraints, as in trial 2. On the routed database the last
fix read +4.6 ps of setup at SS and +8.9 ps of hold at FF in both modes
and made no swap. The flow's own report, one corner a session, and
sign-off agree to 0.1 ps:

.. code-block:: text

   Report SS func: setup WNS 3.3 ps, TNS 0.0 ps, hold WNS 19.6 ps
   Report FF func: setup WNS 161.2 ps, TNS 0.0 ps, hold WNS 8.9 ps
   slack setup/func/SS | 0.003333 ns (at least 0), ref_tdata[11] to u_walker/head[9]$_DFFE_PP_/D
   slack hold/func/FF | 0.008922 ns (at least 0), u_chain/g_weight[34].row[1]$_DFF_P_/QN to u_chain/g_weight[10].row[4]$_DFF_P_/SI
   ir drop/VDD 1.8867 % (at most 3), 11.9 mV at u_tag0/g_macro.u_macro (51.808, 44.736)

Own checks: scan shift through 8 chains, reset, clock, SLVT, views (and
the three parts read together, 98 names, 0 misses), boundary within 2.4,
2.2 and 2.0 ps, abutment and flat timing all passed, 8 of 8. ``make
check-seam-short`` on the grade's views made the abutment check fail at
300 ps (70 seam bits, -184.9 ps at SS) and the flat check fail (-213.0 ps
on the seam), and the checks without a period failed as they must.

.. list-table:: Release 1.1 against the speed grade
   :header-rows: 1

   * - Figure
     - Release 1.1 (``release-11``, sign-off again in this session)
     - Speed grade (``fast-1``)
   * - ``clk`` period
     - 909 ps
     - 833 ps
   * - Setup at SS, worst path
     - +24.2 ps (tag loop)
     - +3.3 ps (port, ``ref_tdata`` into the walker)
   * - Setup at global route by family: tag loop, ports, lane, queue
     - not recorded by family
     - +9.5, +1.9, +0.7, +42.6 ps
   * - Hold at SS, TT, FF
     - +24.5, +15.6, +7.3 ps
     - +19.6, +18.6, +8.9 ps
   * - SLVT share
     - 18.9% (8,660 of 45,828)
     - 18.3% (8,730 of 47,697)
   * - Placed cells, standard cell area
     - 46,003, 6,439.2 um²
     - 47,872, 6,603.0 um²
   * - Starting utilization
     - 55.99%
     - 55.99% (the same netlist)
   * - Wire length, vias
     - 256,938 um, 451,474
     - 260,614 um, 460,355
   * - Overflow at global route
     - 0
     - 0
   * - ``clk`` insertion and skew at SS
     - 294.2 ps, 33.0 ps
     - 289.4 ps, 40.2 ps
   * - Static IR drop, VDD
     - 1.76%
     - 1.89%
   * - Power at the workload
     - 52.2 mW
     - 55.9 mW

Left open: the setup margin of +3.3 ps and the IR margin of 0.013 points
are thin, and the last fix's rounds were not exercised on the routed
database, since it found nothing to do.
