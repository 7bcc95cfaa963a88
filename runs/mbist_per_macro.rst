MBIST result per macro
======================

The table comes from the closure run of release 1.5 (``make mbist-table``, with the label of macro A corrected
to 64x64), which reads the top's whole sign-off run of that closure run, every macro reached through its clock
gates: its bench on the RTL (run ``mbist``) and its simulation of the
routed netlist (run ``mbist``, first random start state), each also with a stuck-at fault in the model of C in
engine 2 (run ``mbist_fault``). In the fault runs exactly the macro with the fault is flagged, bit 12
(5 x 2 + 2), and every other macro passes.

.. list-table:: MBIST result per macro
   :header-rows: 1

   * - Engine
     - Macro
     - Size
     - MBIST, RTL
     - MBIST, netlist
     - fault run, RTL
     - fault run, netlist
   * - 0
     - E0
     - 128x64
     - pass
     - pass
     - pass
     - pass
   * - 0
     - E1
     - 128x64
     - pass
     - pass
     - pass
     - pass
   * - 0
     - C
     - 128x64
     - pass
     - pass
     - pass
     - pass
   * - 0
     - A
     - 64x64
     - pass
     - pass
     - pass
     - pass
   * - 0
     - B
     - 64x64
     - pass
     - pass
     - pass
     - pass
   * - 1
     - E0
     - 128x64
     - pass
     - pass
     - pass
     - pass
   * - 1
     - E1
     - 128x64
     - pass
     - pass
     - pass
     - pass
   * - 1
     - C
     - 128x64
     - pass
     - pass
     - pass
     - pass
   * - 1
     - A
     - 64x64
     - pass
     - pass
     - pass
     - pass
   * - 1
     - B
     - 64x64
     - pass
     - pass
     - pass
     - pass
   * - 2
     - E0
     - 128x64
     - pass
     - pass
     - pass
     - pass
   * - 2
     - E1
     - 128x64
     - pass
     - pass
     - pass
     - pass
   * - 2
     - C
     - 128x64
     - pass
     - pass
     - fail
     - fail
   * - 2
     - A
     - 64x64
     - pass
     - pass
     - pass
     - pass
   * - 2
     - B
     - 64x64
     - pass
     - pass
     - pass
     - pass
   * - 3
     - E0
     - 128x64
     - pass
     - pass
     - pass
     - pass
   * - 3
     - E1
     - 128x64
     - pass
     - pass
     - pass
     - pass
   * - 3
     - C
     - 128x64
     - pass
     - pass
     - pass
     - pass
   * - 3
     - A
     - 64x64
     - pass
     - pass
     - pass
     - pass
   * - 3
     - B
     - 64x64
     - pass
     - pass
     - pass
     - pass

A full march, from the edge that accepts the start packet on an idle block to the response, takes 3,102 cycles
in every run, against the bound of 20,000. The response is a configuration completion on ``cpl_data``:

.. list-table:: Configuration response of the memory test
   :header-rows: 1

   * - Run
     - Status
     - Data (fail flags)
     - ``cpl_data``
   * - ``mbist``, RTL and routed netlist
     - ``OK`` (0x00)
     - 0x00000000
     - 0x0002007800000000
   * - ``mbist_fault``, RTL and routed netlist
     - ``MBIST_FAILED`` (0x02)
     - 0x00001000
     - 0x0002027800001000

A start while a context is open is refused with status ``MBIST_REFUSED`` (0x03) and data 0, 18 cycles after its
packet is accepted (runs ``mbist`` and ``mbist_busy``). The judgement of the table rejects a fault run that flags a
second macro (``make check-mbist-table-fault``).
