First synthesis and the engine count
====================================

The first full synthesis (``make synth``, slow corner, registers kept by
name, hierarchy kept for the count) sets ``N_ENGINES``. The plan asks for the
value between 16 and 48 whose cell count comes nearest 100,000.

=========================  ===========  ===========  ==================================
``N_ENGINES``              Cells        Flops        Cell area (no SRAMs)
=========================  ===========  ===========  ==================================
40                         80,555       9,778        not recorded
48                         95,873       10,906       1.330 mm2
=========================  ===========  ===========  ==================================

Each engine is about 1,230 cells, so 48 engines, the top of the range, is the
value nearest 100,000. The count stays about 4,100 cells under the target
there. Nothing was padded to close the gap, and no function was cut.

Cells by unit at 48 engines, from ``build/synth/unit_cells.txt``:

=================  ========  ============
Unit               Cells     Area (um2)
=================  ========  ============
``u_engines``      72,378    965,342
``u_bank``         14,224    2,609,624
``u_frame``        3,357     159,574
``u_config``       2,479     43,561
``u_report``       1,418     123,215
``u_classifier``   1,096     13,252
``u_ingress``      250       5,893
``u_map_ctrl``     187       8,121
others             484       5,133
total              95,873    3,933,715
=================  ========  ============

The unit areas include the SRAMs (sixteen 512x64 in ``u_bank``, two 64x64
each in ``u_frame`` and ``u_report``, 2.604 mm2 together). The cells alone
take 1.330 mm2 against the 1.8 mm2 estimate of the plan, 26% less, so the
outline at 62% comes out smaller than the plan's 5.33 x 1.33 mm (see the
placement record).

Timing by the synthesis estimate at 48 engines missed by 1.82 ns on the spawn
choice in ``u_engines.u_manager`` (a tree that finds the two lowest free
engines). Placement with timing repair closed it (see the placement record),
so the RTL was left as it is.
