ECO revision views
==================

This folder holds the committed views of the ECO revision of
gladstone_pme, written from its routed database
(``build/eco/6_final.odb``). ``make views REVISION=eco`` builds them in
``build/views/eco``, and ``make views-copy REVISION=eco`` copies them
here. Sign-off's rebuilt check holds each file to the one just built.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``gladstone_pme.lef``
     - LEF abstract
   * - ``gladstone_pme_ss_100C_1v60.lib``
     - Liberty timing model, ``func``, slow corner
   * - ``gladstone_pme_tt_025C_1v80.lib``
     - Liberty timing model, ``func``, typical corner
   * - ``gladstone_pme_ff_n40C_1v95.lib``
     - Liberty timing model, ``func``, fast corner

The files here are generated: ``scripts/views.tcl`` wrote them, run by
``OPEN_DRIVERS=361 make REVISION=eco views-lef views-lib`` on eco-12, the
ECO database that ``make eco`` makes from route-7 with its held route
(``runs/antenna_gds.rst``). That database is not signed off: it holds the detailed router's unresolved violations, and 361 drivers lack
full parasitics, so the Liberty arcs through those nets are approximate,
and the logs of the Liberty views say TRIAL ONLY. They were copied with
``make views-copy REVISION=eco ACCEPT_OPEN=1`` so that the top has the
block's abstract and arcs while the block's routing stays open. The
Liberty arcs carry neither the SDC's 5% derate nor a driving cell on the
inputs; the top applies its own. Their agreement with the block's own
timing was measured on eco-9 (within 0.044 ns at seven ports,
``runs/route_repair.rst``, Views) and has not been measured again on a
later database.

The GDS, netlist, SPEF and SDC views are built, never committed.
