Port budgets of the partition at its placements
===============================================

``make port-budgets`` runs ``flow/port_budgets.tcl`` in OpenSTA, one session a mode and corner, on the final
netlists and the extracted parasitics of the closure run's whole sign-off runs (commit 9f7a5a7). For each
placement and port group of ``rte_engine`` it measures what the top leaves of the partition's budget, counted
from the mean clock arrival at that placement's own registers. The mean is computed in the script as the
budget procedures of the constraints compute it, midway between the early and the late arrival at the clock
pin of every rising-edge register of the placement, without the macros; on the partition alone at SS it gives
191.069 ps, the clock latency of the partition's own sign-off. The procedures themselves average every register
of a session, which in a flat session mixes the four placements and the top. An input's figure is its latest
(setup) or earliest (hold) arrival at the pin's first loads inside the placement, and an output's the top's
required time at the partition's driver, each less the mean. A group without a constrained path fails, and so
does a session in which the clock does not reach every register.

``func`` was run at SS and FF on the closure databases. It fails 14 of the 32 lines at SS and 11 at FF:

::

   budget func SS u_engine3 south (562 inputs) mean 388.8, setup latest +765.1 (max 625.0, margin -140.1 at flit_data[31])
   budget func SS u_engine0 north (194 outputs) mean 378.6, setup leaves +416.5 (needs 625.0, margin -208.5 at cpl_valid)
   budget func SS u_engine0 test (23 inputs) mean 378.6, setup latest +856.9 (max 625.0, margin -231.9 at scan_in[5])
   budget func FF u_engine3 bist_out (5 outputs) mean 236.1, hold requires +12.3 (at most 0.0, margin -12.3 at bist_fail[1])

The misses have three causes. The broadcast of every flit and acknowledgment bit runs from the ingress registers
in the south strip to both columns through repeaters, and takes more than half the period. Completions and
descriptors pass the top's merge logic before a register, so the top takes more than its half after the
partition's north pins. ``scan_in`` comes straight from the top's pins, whose own input budget is already 625 ps.
The hold misses, at most 12.3 ps, sit at credit, BIST and descriptor outputs whose capture registers in the top
are clocked later than the placement's mean. Flat timing meets every one of these paths (setup +50.6 ps and hold
+6.9 ps at worst, across partition edges +139.3 and +33.1 ps), so the block's timing is closed and the even
split of the budgets is what does not hold. A split drawn from the floorplan, with the south inputs and north
outputs given to the top, needs the partition to be signed off again with the new budgets, which this release
does not do.

A check on a copy of the partition's ``func`` constraints whose credit inputs keep 200 ps instead of 625 ps
(``make check-budget-fault``) failed at every placement, on the databases before the supply mesh change. On the
closure databases the real constraints pass that group with at least 177.1 ps.

Not run on the closure databases: ``mbist`` (the same lines as ``func`` on the databases before the supply mesh
change) and ``shift``, whose sessions on those earlier databases had left the registers behind clock gates
without a clock; the script now reads the same library copy as flat timing, but shift was not run again.
