Clock tree and hold repair of the partition
===========================================

The placed partition was taken through the clock tree, global route, detailed route and an ECO on the routed
database, with setup repaired at SS and hold at SS and FF. The tree was built from ``clk`` with
``BUFx12_ASAP7_75t_L`` and its wires priced on M5. The ten macro clock pins were taken off the clock net before
the tree and hung on the leaf whose buffer stood nearest after it.

The tree came out at 4 to 5 levels with 20 ps of skew at SS and a slew of 37.5 ps at the registers. Hold repair
after the tree then added about 4,200 buffers at a margin of 15 ps (3,479 on the later netlist), nearly all of them
on scan hops. A scan hop is one flop's QN wired straight to the next flop's SI, and at FF it misses hold by up to
33 ps before repair.

.. list-table:: Partition after the tree, flow's own timing of ``func``
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Cell area (um²)
     - Cells
   * - clock tree, estimated wires
     - 39.2
     - 14.2
     - 5,840
     - 36,723
   * - detailed route, extracted
     - 66.1
     - 9.3
     - not recorded
     - not recorded
   * - ECO on the routed database
     - 65.6
     - 14.7
     - 5,941
     - 38,246

The detailed route lost 5 ps of hold at FF against the estimate, so the ECO stage repaired hold again on
extracted wires to a margin of 12 ps, with 481 buffers, and sign-off then read 14.1 ps of hold against the flow's
14.7 ps. The margins of the ECO stage were set from that difference.

Sign-off's clock check then failed on this layout, as recorded under the first sign-off of the routed
partition, because of the macros' clock pins on the leaves. The mean clock arrival at the registers, with the
port's driver, was 212 ps at SS, 153 ps at TT and 120 ps at FF.
