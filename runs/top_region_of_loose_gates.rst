Regions of the top's loose gates
================================

The first top layout on the netlist with the changed MBIST settling and ingress missed setup at SS by 150.9 ps,
where the layout before the change had kept 67.9 ps. Every failing endpoint was a bit of the configuration
unit's response register:

::

   u_config.response[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1605.6 1756.4 -150.9 (VIOLATED)
   u_config.response[38]$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1577.6 1703.1 -125.5 (VIOLATED)

The worst path starts at the configuration queue's count in the north region and passes 21 repeaters. Its
gates lie by turns in the north region (y = 290 um) and in the south strip (y = 20 um), so the path crossed the
die three times. The queue's output takes a bypass from the ingress's flit register in the south strip when the
queue is empty, and the mux gates of that bypass have inputs from both regions. Flat synthesis leaves them
without a module name, and the region script put each one where most of its neighbours were. A small change of
the netlist moved a few of them to the south.

A gate now joins the region of the cells that it drives, as long as that rule places more gates, and only then
the region of most of its neighbours. Each cone is then placed with the register it ends at, and a cone that
crosses the die does so once, at the register where it starts, whose output the repair buffers carry to the
other region.

.. list-table:: The top on the same netlist and partition views (flow reports, ps)
   :header-rows: 1

   * - Region rule
     - Cells in the spine after placement
     - Setup at SS, final
     - Hold at FF, final
   * - most neighbours
     - 1,233
     - -150.9
     - 12.7
   * - cells driven first
     - 556
     - 87.5
     - 16.0

The same run needed two delay buffers in front of the top's own tree, where one had served before, and the
second one disconnected the first, which the database refuses for a buffer held against changes. Each delay now goes after the one before
it.
