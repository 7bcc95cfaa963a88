Placement density for global routing
====================================

The first global route of the partition, at a placement density of 0.62, left 11 gcell edges over the capacity
that the router allows itself, all in the western strip at about (10 to 19, 88 to 93) um. Every edge still had
free tracks, but the tightest area asked for 113% of what the detailed router fills with ease, and 1.6% of the die
asked for over 100%.

The nets in the crowded edges belong to the extent pool's link-state registers (``u_pool.link_state[*]``) and the
multiplexers that read them, which the placer had packed to 59 to 65% of the area around them. The core is at
47.6% of its free area with standard cells, so a density target of 0.62 let the placer pack the strip well above
the mean. The target was lowered to 0.56, which spreads the multiplexers without leaving the rows.

.. list-table:: Global route, flow's own timing of ``func`` on global-route parasitics
   :header-rows: 1

   * - Density
     - Edges over the allowed capacity
     - Die above 100%
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - 0.62
     - 11
     - 1.6%
     - 30.9
     - 15.0
   * - 0.56
     - 7
     - 0.3%
     - 22.4
     - 13.9

The lower density cost 8 ps of setup at global route, which the detailed route gave back. The edges that remain
move with the netlist and lie beside the macro columns, on M3 to M6. On the last eight-lane netlist 33 edges used
part of the quarter of the tracks that the router keeps back, and on the four-lane netlist 8 do, and none is short
of tracks. Every detailed route after the macro pin change closed with no violation, so the reserve was not
reduced. The router's lines are kept with the tools' notes.
