Power grid: M7 joins next to the reserved tracks
================================================

Each M8 strap lies over an M6 strap of its net, and the two are joined by minimum-width M7 wires on
unreserved tracks. In the first grid build almost none of these wires were drawn. The check of the power
grid still passed, because the few that were left kept both nets connected, so the fault showed only in
the wire count.

::

   VDD M7 11 wires, all at x = 6.086 um (between tracks 94 and 95)
   VSS M7 11 wires, all at x = 81.135 um (between tracks 1267 and 1268)
   [INFO PSM-0040] All shapes on net VDD are connected.

Cause
-----

Every unreserved M7 track lies next to a reserved one, so a wire centred on it is exactly the minimum
spacing (0.032 um) from the obstruction of the reserved track. The grid generator keeps more than the
minimum spacing to obstructions, found no legal place on any track and dropped the wires, but for one
misplaced wire per net. A second fault hid behind it. The generator reads ``-offset`` as the position of the
strap's centre, not of its edge, so the computed offsets put the wires half a track off.

Fix
---

* The reserved-track obstructions are made after the power grid, as the last step of the floorplan. The
  grid uses only unreserved tracks by construction, and the floorplan check proves it on every run.
* The M7 offset is computed as the centre of the first track with an index of 2 modulo 3 inside the core.
  VDD and VSS sit two tracks apart (indices 2 and 1 modulo 3), and their pitch is a multiple of three
  tracks, so every wire keeps to unreserved tracks across the block.
* The M6, M8 and M9 straps share one centre offset, so each M8 strap lies exactly over its M6 strap.

.. list-table::
   :header-rows: 1

   * - build
     - M7 wires (VDD, VSS)
     - on a track
     - V6 cuts on VDD
   * - obstructions first
     - 11, 11 pieces of one wire each
     - no
     - not counted
   * - obstructions last, pitch 168 tracks
     - 15, 15
     - yes (tracks 20 and 22, then every 168)
     - 1,980
   * - obstructions last, pitch 84 tracks
     - 30, 30
     - yes
     - 3,960

The floorplan check reports 60 supply wires on M7 and none on a reserved track, and 89 M8 straps, each
over an M6 strap of its net.

Not checked
-----------

Whether the design rule deck accepts a minimum-width supply wire at minimum spacing to a reserved track is
known only after routing and the sign-off DRC. The obstructions themselves leave no shape in the GDS.
