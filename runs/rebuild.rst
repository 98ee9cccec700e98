Both releases rebuilt by make
=============================

Run ``release-11`` signed off releases 1.0 and 1.1 with ``make signoff`` on
a build folder whose stages were already built, so it showed that the
committed files sign those databases off, not that the committed files
build them again. The ECO's recipe had also never run end to end under
make: run ``eco1-full`` stopped in ``do-6_final.sdc`` on the missing
``5_route.sdc``, and the rest of the recipe was run by hand on its results.
These two runs close both gaps. Both ran ``make signoff`` at commit
``4a9454f`` from a clean clone with a build folder of its own, side by side
on the machine's 15 cores, eight threads each (``NUM_CORES=8``).

.. list-table::
   :header-rows: 1

   * - Run
     - Build folder at the start
     - What make built
     - Time
     - Exit status
   * - ``fresh-1``
     - empty
     - release 1.0 from synthesis to GDS and views, then the ECO
     - 1.0 to GDS in 2 h 38 min; the ECO and its views 5 h 33 min after
       the start; see *Run fresh-1*
     - none when this record was written
   * - ``eco1-make``
     - release 1.0's built stages, stamps and views, copied from the build
       folder that ``release-11`` signed off, without any file of the ECO
     - the ECO stage, its final report and GDS, and ``views-eco1``
     - 3 h 18 min in all, of which the ECO stage took 2 h 11 min
     - 0
   * - ``rebuild-3``
     - empty, at commit ``012f7cb``
     - both releases, their views, both sign-off runs and both sets of own
       checks
     - 3 h 24 min; see *Run rebuild-3*
     - 0

Run eco1-make
-------------

Make found every stamp of release 1.0 valid, rebuilt no stage of it, and
signed it off first:

::

  SIGNOFF PASS ercolano: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  own checks: 8 passed, 0 failed

It then ran the ECO's whole recipe (``flow/eco1.tcl`` with every signal wire
routed again, ``do-6_final.sdc``, ``do-6_report``, ``do-gds``) and ``make
views-eco1``, and signed the ECO off::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... setup_slack_ns=0.024216 hold_slack_ns=0.007268 ...
  SIGNOFF PASS ercolano-eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels
  own checks: 8 passed, 0 failed

``lock`` reads N/A because the clone had no locked copy beside it; the
release verdicts, which compare it, are those of ``release-11``. ``record``
passes, so every recorded figure of the ECO repeats the row of run
``eco1-full`` in ``runs/signoff.csv``. The detailed router ended with 0
violations after the fourth iteration, as in ``eco1-full``. The own checks
print the figures of ``release-11`` again, among them flat hold +6.6 ps
inside a copy at FF and +23.3 ps at SS, in both modes, the boundary check
within 2.4, 2.2 and 2.0 ps at SS, TT and FF in both modes, and abutment hold
+176.6 ps at SS and +87.2 ps at FF.

The files, compared with those that ``release-11`` signed off (first twelve
characters of ``sha1sum``):

.. list-table::
   :header-rows: 1

   * - File of the ECO
     - ``release-11``
     - ``eco1-make``
     - Difference
   * - ``6_final.odb``
     - ``dc0068b31b42``
     - ``dc0068b31b42``
     - none
   * - ``6_final.v``
     - ``2cc554da8498``
     - ``2cc554da8498``
     - none
   * - ``6_final.sdc``
     - ``6e2f06811638``
     - ``6e2f06811638``
     - none
   * - ``6_final.spef``
     - ``b3f6269ba70a``
     - ``303b8aebbc7c``
     - the ``*DATE`` line only
   * - ``6_final.gds``
     - ``18ea6a4317a4``
     - ``88d20e6d1e2b``
     - none in content: KLayout's ``LayoutDiff`` finds the two layouts
       equal (212 cells each) and, as a test of the comparison, finds
       the ECO's GDS unequal to release 1.0's. The files have the same
       length, and all 1,254 bytes that differ lie in the 209 records that
       hold the dates of writing (``BGNLIB``, ``BGNSTR``)
   * - functional Liberty views, SS, TT and FF, early and late
     - ``build/views-eco1/``
     - ``build/views-eco1/``
     - none (``cmp``)
   * - shift Liberty views at SS
     - ``build/views-eco1/``
     - ``build/views-eco1/``
     - none (``cmp``)
   * - shift Liberty views at TT and FF
     - ``build/views-eco1/``
     - ``build/views-eco1/``
     - the same 747 ``timing()`` groups under each pin, with the ``clk``
       and ``hclk`` groups of some pins in the other order

Run fresh-1
-----------

From an empty build folder make built release 1.0 from synthesis (started
15:39) to GDS (18:17) and its views (18:21), then signed it off::

  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... setup_slack_ns=0.024646 hold_slack_ns=0.004484 ...
  SIGNOFF PASS ercolano: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  own checks: 8 passed, 0 failed

``record`` passes, so its figures repeat run ``full-4``. Its ``6_final.odb``
(``4cd1ad6cb0e0``) and ``6_final.v`` (``6165a4fc5112``) are the same bytes
as those of the build that ``release-11`` signed off, and so the same
database from which ``eco1-make`` started. Its SPEF differs only in the
``*DATE`` line, its six Liberty views are the same bytes (``cmp``), and its
``6_final.sdc`` differs only in where the two ``set_timing_derate`` lines of
one SRAM (``fakeram_256x128``) stand among the others.

Make then started
the ECO stage on this database at 18:53 and ended it at 21:06, with views
at 21:12. The ECO's ``6_final.odb`` (``dc0068b31b42``), ``6_final.v`` and
``6_final.sdc`` are the same bytes as those of ``eco1-full`` and
``eco1-make``, its SPEF differs only in the ``*DATE`` line, and its
functional views and shift views at SS are the same bytes. Its sign-off, 5 h 46 min after the
start::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ercolano-eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels

The own checks of the ECO that make runs last had not ended when this
record was written, so the run's exit status is not recorded here.

Run rebuild-3
-------------

``make signoff`` at commit ``012f7cb`` (after the compact part and the
stamp fix, with no file that a stage of releases 1.0 and 1.1 hashes
changed since ``4a9454f``), from a clean clone with an empty build folder,
eight threads, started 03:40 UTC. For its first two hours run
``compact-3`` shared the machine at eight threads. Exit status 0 after
3 h 24 min. Stamps, UTC: synthesis 03:43, placement 03:52, tree 03:56,
detailed route 05:01, GDS 05:06, views 05:09; release 1.0's sign-off and
own checks then ran to about 05:21; the ECO stage ended 06:43, its views
06:48.

::

  SIGNOFF PASS ercolano: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  own checks: 8 passed, 0 failed
  PASS  frozen       7 of 7 items passed, 166 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ercolano-eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels
  own checks: 8 passed, 0 failed

``record`` passes in both sign-off runs, so every recorded figure repeats
runs ``full-4`` and ``eco1-full``. The databases are the same bytes as
those that ``release-11`` signed off (first twelve characters of
``sha1sum``): release 1.0's ``6_final.odb`` ``4cd1ad6cb0e0`` and
``6_final.v`` ``6165a4fc5112``, the ECO's ``6_final.odb`` ``dc0068b31b42``
and ``6_final.v`` ``2cc554da8498``. The ECO's ``6_final.sdc`` has sha1
``f9f700e0cba9`` where ``eco1-full``'s had ``6e2f06811638``; that file of
``eco1-full`` is not on this machine, so the two were not compared line by
line (run ``fresh-1`` found release 1.0's SDC differing only in the order
of one SRAM's derate lines). The own checks print the released figures
again, among them flat hold inside a copy +6.6 ps at FF and +23.3 ps at SS
for release 1.1 and +2.8 and +14.3 ps for release 1.0, and abutment hold
+176.6 ps at SS for release 1.1.

What this shows
---------------

At eight threads the committed files build release 1.0 from nothing to the
same database bit for bit, and build the ECO from that database to the same
database bit for bit, and each is signed off with ``record`` passing. That
one ``make signoff`` from nothing gives the same result for both releases
follows from the two runs together, and run ``fresh-1`` built both
databases so in one run. Run ``rebuild-3`` did it again from a later
commit in one ``make signoff`` that ended with exit status 0, both sign-off
runs passing and both sets of own checks 8 of 8.
