005: global route does not converge
===================================

Global routing of the clock-tree database ran its 50 extra iterations to remove overflow several times without a
result. To see where the overflow sits, the same database was routed with ``-allow_congestion`` and three
iterations. The tool's summary:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          328090        105289           32.09%             1 /  3 / 4455
   Metal3          576234        209976           36.44%             5 /  1 / 2296
   Metal4          810356        128470           15.85%             1 /  5 / 13611
   Metal5          937105        128055           13.66%             7 /  1 / 1274
   Total          2651785        571790           21.56%            14 / 10 / 21636

The average usage is low, so the overflow is local. Of the 17,145 overflow units in the congestion report, 15,111
lie in gcells with no capacity at all, that is over macros, and a map in 200 um squares puts almost all of them
over the west ring column (x below 800 um) and the north-east macros. The nets with most overflow are the ring's
write data and a few shared tie nets, for example:

::

   == sg13g2_tiehi_420
     u_ring.write_data[29]_reg     RESET_B    332.6    204.1
     ...
     sg13g2_tiehi_420              L_HI       271.7   1568.7

The tie cell that holds the reset pins of the write data registers in the channel between banks 1 and 0 (y near
205 um) was placed at y = 1,568.7 um, just above the top ring bank, and buffers inserted during placement
(``place11991`` at the same row) drive loads from y = 215 to 1,327 um. Cells that belong in the pin channels were
moved out of the column during legalization, so their nets must cross the macros vertically, where Metal2 and
Metal4 are blocked.

A second probe tried that fix on a copy of the flow (not committed): after global placement it removed the 3,747
buffers that timing-driven placement had added and moved each tie cell to the middle of its loads, and placement
repair then buffered those nets again (placed WNS -0.00 ns, clock tree WNS -0.13 ns). The overflow halved:

::

   Metal2          328090        100389           30.60%             0 /  2 / 2667
   Metal4          810356        110006           13.58%             0 /  2 / 7038
   Total          2651785        523637           19.75%             4 /  4 / 10095

Of those 10,095 units, 9,781 are still over macros, and the nets with most overflow are now the bits of
``u_ingest.pack_word``, which fan out from the packer to the write-data registers of all three pin channels and
run straight over the ring column. The packer and the first register of the write path belong east of the column,
so that each channel is fed from its open end.

The fix is in the placement of the channel cells: tie cells and repair buffers must stay inside the channel of
their loads, and cells must not be pushed out of a channel by a blockage. Not yet run: the corrected placement,
detailed routing, GDS and sign-off. A second limit, the mouth of each pin channel, was also estimated. Each
channel carries the write data, read data and address of two banks, about 280 signals, through an opening of
about 290 horizontal tracks on Metal3 and Metal5 after the layer adjustments. Sharing one write-data register
between the two banks of a pair, and a 2:1 read multiplexer inside the channel, would halve that demand.

A full global route of the committed flow's clock-tree database then ran its 50 iterations and stopped with
GRT-0116 and 9,034 overflow units (Metal2 3,463, Metal3 2,402, Metal4 2,881, Metal5 288), 96% of them over the
west ring column. The report is ``build/flow/reports/7_congestion.rpt``. Reading ``rtl/acr_ring.sv`` shows the
RTL cause: one 64-bit ``write_data`` register drives the write data of all six banks, so those nets must join
the three pin channels. The plan gives each bank, or at least each pair, write-data registers of its own, which
would keep those nets inside their channel. Blocking the channels during global placement moved the bank mux
east of the column, but 384 capture nets, the addresses and the write data still turn in a strip of about 40 um
beside the column. Keeping a 150 um strip free through the whole of placement made the overflow worse (8,837
against 6,680 after 10 iterations).
