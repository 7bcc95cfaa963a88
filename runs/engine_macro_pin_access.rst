Access to the pins of the eastern macro column
==============================================

The first detailed route of the partition ended with 873 violations, all but a few on M4 along x = 53.4 um, the
pin edge of the eastern column (E0, E1, A, mirrored so that their pins face east). Each marker paired a signal net
with VDD or VSS.

::

   violation type: Corner Spacing
     srcs: net:_07473_ net:VDD
     bbox = (53.4460, 18.2160) - (53.4610, 18.2400) on Layer M4

The macros' M4 supply rails stop 0.024 um short of the pin column. With the columns at their first places, an M5
track ran right over the eastern pins (pin centre 53.482 um, track at 53.484 um), and the router reached every
pin with a via from M5. The M4 enclosure of such a via reaches toward the rail's end and breaks the end-of-line,
corner and spacing rules there. The western column, whose pins lay 0.006 um off a track, routed clean, since
there the router comes in on M4 from the side.

Each column is now placed so that its pins lie midway between two M5 tracks. With the columns abutting that is not
possible for both, so the eastern column was first moved 0.008 um east. The 0.008 um gap then broke the 0.018 um
spacing between the two columns' M1 to M3 obstructions (12 markers along x = 45.20 um). The gap is now 0.056 um,
the next place that keeps the pins between tracks.

.. list-table::
   :header-rows: 1

   * - Macro columns
     - Violations after detailed route
   * - abutting, eastern pins under an M5 track
     - 873
   * - pins between M5 tracks, 0.008 um apart
     - 12
   * - pins between M5 tracks, 0.056 um apart
     - 0

The router's lines are kept with the tools' notes. Detailed routing took under a minute on 8 threads in every
run.
