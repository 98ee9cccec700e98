SRAM pins off the M4 tracks
===========================

The first detailed routing (from the clock tree run in the record *Clock
tree and repair on the built tree*) stopped in its first iteration, after
four minutes, on pins of the two west SRAMs::

  Failed to find a path between pin u_shot0/g_macro.u_macro/rd_out[17] and source aps:
  ( 616 402 3 ) (Idx) / ( 19950 56268 ) (coords)
  [ERROR DRT-0255] Maze Route cannot find path of net shot0_read_data\[17\] in worker of routeBox ( 15960 55860 ) ( 19950 59850 ).
  [ERROR DRT-0255] Maze Route cannot find path of net density_read_data\[3\] in worker of routeBox ( 7980 0 ) ( 11970 3990 ).

Global routing before it had no overflow (18% of the resources in use, M2
and M3 the fullest at 34% and 40%), and the flow's repair left +0.7 ps of
setup and +10.0 ps of hold.

Every fakeram and fakeregfile pin is a 24 nm square on M4 at the macro's
edge, with its centre 12 nm above a multiple of 48 nm in the macro. The M4
tracks of the die lie at 12 nm plus a multiple of 48 nm, so a macro whose
bottom edge is on a multiple of 48 nm has every pin centred on a track. The
macro script put the macros on the row grid (0.27 um), which left their pins
half a track off: ``u_shot0`` at y = 51.300 um has ``rd_out[17]`` at 56.244
to 56.268 um, between the tracks at 56.220 and 56.268 um. Each pin then
needs an access that blocks two tracks, and where an M5 supply strap also
runs over the pin (VDD at x = 17.172 to 17.292 um covers ``u_shot0``'s east
edge) the router finds no way in.

The macro script now raises each macro by less than one track (a macro
that would then pass the core's top goes down instead) so that its pin
centres are on M4 tracks. The macros moved up by 12 to 36 nm:

.. list-table::
   :header-rows: 1

   * - Macro
     - y before (um)
     - y after (um)
   * - ``u_dose0``, ``u_dose1``
     - 93.960
     - 93.984
   * - ``u_shot0``, ``u_shot1``
     - 51.300
     - 51.312
   * - ``u_density``
     - 0.540
     - 0.576
   * - ``u_tag0``, ``u_tag1``
     - 30.780
     - 30.816

With the macros on tracks, the placement, tree and global routing were
built again (53 balancing and 4,379 hold buffers, no overflow, +0.1 ps of
setup and +10.0 ps of hold after global routing) and detailed routing ran
without DRT-0255:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers
   * - 0
     - 12,635
   * - 1
     - 1,294
   * - 2
     - 830

That run was stopped there to leave the machine to the complete
``make signoff`` run, which has the same macro script. Note that these
development runs still used ``SDFL*`` in place of ``SDF*`` among the cells
kept from repair, so repair could resize scan flops in them and not in the
full run.
