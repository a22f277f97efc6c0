Runs
====

Each row is one run of the flow on the full design. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 24 ps setup uncertainty, in the `func` mode (`bist` gave the same figures in every run), from the flow's own reports of the last stage reached, with estimated parasitics before detailed routing and extracted ones after it. Hold is the worse of the two corners, with ideal clocks until the clock tree is built. From run 07 on, extraction counts the kit's via resistances and the fast corner reads its own parasitics, which makes routed figures worse than before by a few picoseconds. DRC is the count of the router's own check. runs/signoff.csv holds the figures that the sign-off command wrote with `--record` for the latest whole sign-off run, now run 17's, against which a later whole run compares its own. Area is the standard-cell and SRAM area of the synthesized netlist.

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
   * - `05-routed-k1 <05-routed-k1.rst>`_
     - b58ceaa
     - 1
     - routed, repaired, GDS, sign-off
     - 122,063
     - 16,845
     - -53.7
     - -28,387
     - +5.0
     - 1 track
     - 354
   * - `06-sram-gap-k1 <06-sram-gap-k1.rst>`_
     - a8006b6
     - 1
     - routed, repaired, GDS
     - 122,063
     - 16,845
     - -57.7
     - -27,937
     - +1.6
     - none; 2 tracks in the repair
     - 0
   * - `07-grid-eco-k1 <07-grid-eco-k1.rst>`_
     - 7e888c7
     - 1
     - routed, repaired, GDS, sign-off
     - 122,063
     - 16,845
     - -69.1
     - -60,292
     - +1.4
     - none
     - 0
   * - `09-eco-slew-k1 <09-eco-slew-k1.rst>`_
     - 0a80446
     - 1
     - repair of run 07's routed layout, GDS, sign-off without the function checks
     - 122,063
     - 16,845
     - -68.9
     - -60,060
     - +1.0
     - none
     - 0
   * - `10-clean-signoff <10-clean-signoff.rst>`_
     - 36470c3
     - 1
     - the whole flow from a clean checkout, GDS, whole sign-off and own checks
     - 122,063
     - 16,845
     - -68.9
     - -60,060
     - +1.0
     - none
     - 0
   * - `11-eco2-k1 <11-eco2-k1.rst>`_
     - 3d87666
     - 1
     - second repair of run 10's layout, GDS, whole sign-off and own checks
     - 122,063
     - 16,845
     - -68.8
     - -60,361
     - +1.2
     - none
     - 0
   * - `12-readies-k1 <12-readies-k1.rst>`_
     - 9ae5560
     - 1
     - the whole flow built by stages, sign-off's checks in three parts, own checks
     - 119,775
     - 16,692
     - -0.7 (sign-off +1.5)
     - -0.7
     - +4.9
     - 1 track at global route, none after detailed routing
     - 0
   * - `13-clean-signoff <13-clean-signoff.rst>`_
     - be292d8
     - 1
     - the whole flow from a clean checkout, GDS, whole sign-off and own checks
     - 119,775
     - 16,692
     - -0.7 (sign-off +1.5)
     - -0.7
     - +4.9
     - 1 track at global route, none after detailed routing
     - 0
   * - `14-views <14-views.rst>`_
     - 3e5d365
     - 1
     - the whole flow from an empty build folder, then the hand-off views
     - 119,775
     - 16,692
     - -0.7
     - -0.7
     - +4.9
     - 1 track at global route, none after detailed routing
     - 0
   * - `15-release <15-release.rst>`_
     - 5222319
     - 1
     - release 1.0: the whole flow from a clean checkout, the views, whole sign-off with --record and with --release, own checks
     - 119,775
     - 16,692
     - -0.7 (sign-off +1.5)
     - -0.7
     - +4.9
     - 1 track at global route, none after detailed routing
     - 0
   * - `16-timing-k1 <16-timing-k1.rst>`_
     - abb7f2c
     - 1
     - the whole flow to the second repair in four builds (w5 of record), sign-off's slack and electrical checks, own checks
     - 124,528
     - 17,265
     - +7.4 (sign-off +7.5)
     - 0
     - +5.0
     - 1 track at global route, none after detailed routing
     - 0
   * - `17-matching-k1 <17-matching-k1.rst>`_
     - bc12757
     - 1
     - the matching repair laid out from synthesis to GDS, the views, whole sign-off with --record, own checks
     - 126,216
     - 17,360
     - +12.1 (sign-off +18.6)
     - 0
     - +3.9 (sign-off +2.0)
     - none
     - 0

Known weaknesses of the flow
----------------------------

The block's own limitations, as the chip sees them, are listed in the integration notes. These concern how the layout is made.

- The flow's own timer read setup 2.2 ps worse than sign-off on the same layout and parasitics in run 12 (-0.7 ps against +1.5 ps), and 0.1 ps worse in run 16 (+7.4 ps against +7.5 ps). The slack gate of `make ci` passes only 0 ps or more, so a layout that the flow's timer reads negative needs its row in signoff/pending even where sign-off would pass it.
- The place and route tool's own extraction reads hold on the register port's scan inputs up to 11 ps better than OpenROAD's extractor, which sign-off uses (run 10). Only the second repair reads OpenROAD's parasitics, and it adds 531 hold buffers (run 12).
- `scan_en` is a constant in every mode, and the flow's timer gives a constant net no slew. Only the second repair, which frees it from its case, sees slew on the scan enable's tree (run 10).
- The request and accept stages' launch and capture registers lie up to 120 um apart, so their clock paths part at the root, and the 5% derate on both branches and the libraries' smaller early pin capacitance cost them 35 to 50 ps of skew, of which the reconvergence credit returns about 10 ps. No setting of the tree builder changed that (run 16). The tree of run 16 also clocks the accept stage's capture registers up to 22 ps early without derates.
- The first routed repair gains about 8 ps a round on the request stage in three rounds, and further rounds gain too little to be kept (run 16, w5 and w7).
