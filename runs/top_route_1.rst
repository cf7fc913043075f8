T3: top level rebuilt on the ECO partition views, to detailed routing
=====================================================================

``make route-setebos_lpm NUM_CORES=6`` from synthesis, with the partition's views of the
ECO database and the committed bump grid (VDD and VSS alternating on one 50 um grid).

.. list-table::
   :header-rows: 1

   * - Mode, clock-tree stage
     - Slow setup / hold
     - Fast setup / hold
   * - func
     - +24.9 / +9.5 ps
     - +136.3 / +7.4 ps
   * - capture
     - +24.9 / +9.5 ps
     - +136.3 / +7.4 ps
   * - bist
     - +43.8 / +9.5 ps
     - +136.3 / +7.4 ps
   * - shift
     - +193.9 / +11.6 ps
     - +478.6 / +7.4 ps

Timing is the flow's, with placement parasitics; the shift check excused 2,808 endpoints
behind clock gates held open by case analysis and found nothing else unconstrained.

Global route: 0 overflow on M2 to M7 (7.08% of the resources), 240,103 um of wire on
22,965 nets. Repair after global route began at -43.0 ps on a scan hop into
``u_engine.best_next_hop[45]`` (the flow repairs with the scan enable free) and ended at
+2.8 ps.

Detailed routing ended its first pass with 8,663 violations and had not finished its second
pass after 13 minutes, when the run was stopped to keep to the session's time. No routed
database, GDS or top-level sign-off run came of it. The violation count was not broken down
by layer or region, so whether the channels, the south band or the store column crowd the
router is not known yet; that is the first thing to read on the next run.
