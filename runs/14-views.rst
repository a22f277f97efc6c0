Run 14: hand-off views of the layout of record
==============================================

The flow was rebuilt at 8 threads from an empty build folder with the scripts of commit 3e5d365, and `make views` then wrote the hand-off folder. The final DEF and netlist came out byte for byte the same as run 12's (SHA-256 of final.def 13f4a4c0...b073), so every figure below holds for the layout of record. The flow took 24 minutes to the final layout and `make views` 2 minutes 41 seconds: 82 s to extract the final layout, 14 s for the GDS, 8 to 9 s for each timing model and about 1 s for each model check.

Timing models
-------------

The first models were written from constraints/func.sdc, whose BUFx4 at every input would have been counted into every arc. The views now read constraints/view.sdc, which is `func` without a driving cell, one corner a session.

The models give the clock pins their insertion as clock tree path arcs, and no insertion in their setup, hold and clock-to-output arcs. Timed under a top with ideal clocks, the outputs read 300 ps too much slack and the inputs 224 ps too little. With propagated clocks, which take the clock tree path arcs, the clock-to-output arcs were still about 20 ps optimistic for both setup and hold. That is close to 5% of the 270 ps insertion, which suggests that the model's insertion carries no derate while the block's does. With the top's own 5% derate on the model, as a top times it, the outputs became pessimistic and only a few picoseconds of optimism stayed at the inputs. The comparison is therefore made under propagated clocks with the 5% derate. Part of the SS result (model_check_SS.txt):

::

    ports            check  count    block    model   least    most
    grant_data       setup    256    121.3    111.3   -10.4     0.0
    report_data      hold     512      3.8      4.9     0.0     1.1
    report_data      setup    512    163.7    168.3     0.0     4.6
    rst_n            setup      1    551.2    780.7     0.0   229.5
    s_axi_rdata      hold      32    113.3     72.1   -41.2     0.0
    s_axi_wdata      hold      32     64.4     67.8     0.0     3.4
    select_data      setup    192     90.2     86.0   -10.4     0.0

==========  ===========================================  ====================================
corner      model slack above the block's (optimistic)   model slack below the block's
==========  ===========================================  ====================================
SS          4.6 ps setup at report_data and scan_in      41.2 ps hold at the `reg_clk` outputs
TT          2.8 ps hold at the register port's inputs    30.2 ps hold at the `reg_clk` outputs
FF          2.5 ps hold at the register port's inputs    23.8 ps hold at the `reg_clk` outputs
==========  ===========================================  ====================================

The reset ports read 142 to 251 ps more slack in the model, because their bound ignores clock latency and the model's arc subtracts the insertion. The check fails on a model that lost a port: with the last row of the model's port slacks removed, it stopped with ``1 ports missing from the model (slot_start)``.

The SS model's minimum period of `clk` is 800.8 ps, which is the flow timer's -0.7 ps on this layout. Sign-off reads +1.5 ps on the same layout (run 13).

Clock pins
----------

With no driving cell on the clock pins, the worst register paths between the clocks read (reports/clock_pairs_*.tsv):

=======  ===============  ===============  ===============  ===============
corner   reg_clk to clk   reg_clk to clk   clk to reg_clk   clk to reg_clk
         setup (ps)       hold (ps)        setup (ps)       hold (ps)
=======  ===============  ===============  ===============  ===============
SS       -10.8            102.9            468.2            30.4
TT       221.1            60.0             565.3            17.8
FF       347.5            35.3             610.6            9.9
=======  ===============  ===============  ===============  ===============

With constraints/func.sdc on the same layout and parasitics, `reg_clk` to `clk` setup read +17.4 ps at SS. The BUFx4 that the constraints put on both clock pins delays `clk`, whose root is a BUFx16f, about 28 ps more than `reg_clk`, and the trees were balanced with that lead. Sign-off passes under those constraints. The integration notes give the window of arrival that the chip must hold at the pins, and show that balancing each pin by the model's insertion meets it.

Tables and checks
-----------------

The pin table has 1,106 signal pins, and the layout check on the placed layout passed with it::

    pass: pin table has one row for each of the 1106 signal pins
    pass: pin table rows on the layout's edges and layers, at its coordinates to 1 nm
    pass: pin table ports, fields and bits as the documented order gives them

`make check-cases` failed on both spoiled inputs, as it must::

    tests/cases/pin_table_swapped_rows.tcl: FAIL: pin table rows on the layout's edges and layers, at its coordinates to 1 nm report_data[0] at south M7 1.404 0.042, in the layout south M7 1.168 0.035, ...
    tests/cases/swapped_south_pins.tcl: FAIL: 962 south pins in the documented order from the west report_data[1]

The SRAM table lists the 32 SRAMs with 3 collar registers each, and the scan description of the final layout is byte for byte the placed layout's. The LVS netlist carries VDD and VSS on every cell and keeps the 3,988 taps. The LEF abstract was not checked.
