Bank-port wires along the band channels
=======================================

Run 014's pin check found the tiles' bank-port wires leaving their pins along the channels
between the tile rows and the band, up to 137 um::

   FAIL  bank ports u_tile7: 376 ports, worst wire 137.105 um off its pin along the edge at bank_rdata[93]

Run 018 closed those channels to the horizontal layers twice (over their whole length, and
over each bank pair's port group only), and global routing still had overflow after 18 and
19 extra iterations. Run 020 traced the cause on this session's netlists and judged two more
fixes at global route.

Cause
-----

We listed every bank-port net of the top placed on the tile's placed views, with its other
terminals. Of 3,008 nets, 611 reach a cell more than 10 um from the tile pin in x, and 118
more than 50 um. Of the 611, 533 are read data nets, each with three terminals: the bank's
``rdata_out`` pin in its pair's gap, the tile's ``bank_rdata`` pin, and an AO21 of the
readout strip. The other 78 are address and enable nets whose gap multiplexer stands up
to 19 um from the pin::

   124.70 | 7 | bank_rdata[73] | bank_read_data\[1769\] | ... {u_readout/_8147_/A2(AO21x1_ASAP7_75t_R) dx=124.70 y=94.62}
     {u_bank_band/g_tile\[7\].g_bank\[3\].u_bank/u_macro/rdata_out[33](fakeregfile_64x64) dx=6.53 y=91.60}

The readout's lane b multiplexes bank b of the column's north tile and bank b of its south
tile. The south tile stands at R180, so its bank b sits in pair 3 - b, three quarters of a
column from the north tile's bank b for lanes 0 and 3 and a quarter for lanes 1 and 2. The
multiplexer can stand across from only one of its two banks, so about half of the read
data nets run east to west, besides the 224 wires from each column's stage to the next.
The band had a strip of 7 rows (1.89 um) under 28 um of banks, which leave only M6 free
for horizontal wires, so global routing ran that traffic in the channels: 20,708 um of
horizontal guides of bank-port nets lay in them.

Attempts
--------

Each attempt was judged at global route on a top placed from this session's top netlist
and the tile's placed views, with the flow's layer adjustment of 0.25 on M2 to M7 and no
clock tree. The measure is each bank-port net's farthest guide in either band channel,
along the edge from its tile pin.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Global route
     - Wirelength (um)
     - Nets over 10 um / over 50 um
     - Horizontal guides in the channels (um)
   * - none (run 019's floorplan and RTL)
     - 6 extra iterations, no overflow
     - 627,912
     - 381 / 81
     - 20,708
   * - 1 and 2 (run 018): channels closed to M2, M4 and M6, or to M2 and M4 over the pairs
     - still removing overflow after 18 and 19 extra iterations, stopped
     -
     -
     -
   * - 3: channels narrowed to 1.6 and 3.6 um and closed to M2, M4 and M6, the height given
       to 25 more rows under the banks (a readout corridor, die unchanged)
     - overflow 2,040 after 50 extra iterations
     - 691,358
     - 57 / 32
     - 1,823
   * - 4: as 3, and each lane takes the two banks of one pair (RTL), put back in bank order
       at the output buffer
     - 9 extra iterations, no overflow
     - 537,843
     - 1 / 0
     - 1,161

Attempt 3 shows that the corridor alone does not hold the traffic: with the channels
closed, the overflow lay over the banks and in the corridor of columns 1 to 3. Attempt 4
removes the cause of the crossings. Lane k now takes bank k of the north tile or bank 3 - k
of the south tile, the two banks of pair k, so its multiplexer stands under the pair and no
read data crosses the column. Before the output buffer, a beat from a south tile has its
lanes put back in bank order, so ``vis_data`` is unchanged. The top's bench passed on that
RTL (16 of 16 items, the same readout, cluster and gap cycle counts), mutants left the same
survivors as in run 017, and placement met timing by +13.5 ps against +6.65 ps before. The
one net over 10 um is tile 3's ``bank_rdata[75]`` at 14.9 um.

These four runs used the same top netlist and the same placed tile views, without a clock
tree. The guide measure is a proxy for the pin check, which needs routed wires. The top
cells in each pair's gap are placed by the placer, not by script.

With the clock tree
-------------------

Run 021 took attempt 4 through the top's own stages on the routed tile's views. After the
clock tree (347 delay cells, leaves from 556.5 to 585.6 ps), the first global route was still
removing overflow after 50 extra iterations, and then began taking the non-default rules off
clock nets to make room::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_pad_248_net

We stopped it there, before it wrote a congestion report, so where the overflow lay was not
traced. The clock tree adds the trunks, which run with double spacing on M5 to M7, and the
delay cells, which the placed-only runs above did not have. Attempt 4 is therefore not in
the flow: the floorplan and channel obstructions are back to run 019's,
and only the lane order by pair stays, since it takes the read data off the column
crossings with no cost in routing room. Run 021 measures its routed wires with the pin check.

Bank-port wires along the channels stay open with four attempts recorded (run 018's two,
and attempts 3 and 4 here). The best figure is the routed pin check of run 021. What limits a
fix is room in the band: the channels carry the band's east-west wires because the strip
under the banks is 1.9 um tall and the banks leave only M6, and moving the channels' height
into the band did not route once the clock tree was in, within the fixed outline.
