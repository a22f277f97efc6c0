Runs
====

Each row is one run of the flow on the full design. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 24 ps setup uncertainty, in the `func` mode (`bist` gave the same figures in every run), from the flow's own reports with estimated parasitics. Hold is with ideal clocks until the clock tree is built. Area is the standard-cell and SRAM area of the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - K
     - stage reached
     - cells
     - area (um2)
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
   * - `01-trial-k2 <01-trial-k2.rst>`_
     - fb6ad94
     - 2
     - placement
     - 178,871
     - 23,056
     - -68.0
     - -99,587
     - -11.0
     - not routed
     - not routed
   * - `02-trial-k1 <02-trial-k1.rst>`_
     - fb6ad94
     - 1
     - placement
     - 116,206
     - 16,527
     - -16.4
     - -337
     - -11.0
     - not routed
     - not routed
   * - `03-tree-groute-k1 <03-tree-groute-k1.rst>`_
     - 9f02105
     - 1
     - global route
     - 116,206
     - 16,527
     - -160.0
     - -174,166
     - -16.4
     - 12 tracks
     - not routed
   * - `04-masks-groute-k1 <04-masks-groute-k1.rst>`_
     - 6bd5466
     - 1
     - global route
     - 122,646
     - 16,891
     - -81.6
     - -53,735
     - -28.2
     - 68 tracks
     - not routed
