Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and
pin counts against the floorplan, timing budgets across the boundaries and corners, the
clock and power plans, and the design's own hazards. A second review of the plan added the
cases S1 to S6. Each row gives the failing case, its severity, the fix or the reason for
none, and the bench run, flow check or script that covers it. Bench runs are named by their
plusargs. The last column gives the row's result in run 026, the release run, where every
bench run passed in the sign-off bench and gate simulation of both levels. Run 031, a clean
run of commit f54910b, repeated run 026's layout and every result in the column; its
flat-timing check, which takes the hand-off constraints since that commit, also passed the
whole-design item that run 026's had failed.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 25 18 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Release run 026
   * - R1
     - Two clusters of 12 vertices and 20 triangles go to one bin. The second header lands in
       the only header registers while the first still has 19 triangles to issue, which then
       take the wrong anchors and IDs.
     - serious
     - Two cluster slots with their own headers and codes. Anchor and ID travel with each
       triangle, and the retire pulse frees the slot.
     - ``+test=small_clusters``
     - pass
   * - R2
     - Bank contents are random after power-up and after scan shift, and hold half a frame
       after a core reset in mid-frame, so the first frame is not bit-exact.
     - serious
     - After every core reset the readout writes the cleared value to all 64 addresses of
       all 32 banks, then grants every tile. Our own bank model starts random and does not
       OR writes.
     - ``+test=core_reset``; gate simulation from random starts
     - pass (bench and gate simulation at both levels)
   * - R3
     - A frame whose last cluster has mask 0x08 never ends in the other tiles, and a tile
       waiting for its grant can merge two frame ends.
     - serious
     - A frame ends with a header-only beat that every tile takes. Each tile queues frame
       ends behind its clusters, and the chain master keeps frame-end credit per tile.
     - ``+test=frames``
     - pass
   * - R4
     - As levels, a stale ``bank_done`` starts the next readout early. As pulses sampled only
       while waiting, one sent during a readout is lost and the unit hangs.
     - serious
     - ``bank_done`` is a one-cycle pulse sent only while the tile owns its banks. The
       readout keeps a sticky flag per tile, cleared at that tile's grant.
     - ``+test=short_frames``
     - pass
   * - R5
     - When ``vis_ready`` falls, about seven beats are already on the readout bus and their
       quads were cleared on read, so their pixels are lost.
     - serious
     - Reads do not destroy. A quad is cleared only after its beat is accepted, and beats that
       find the output buffer full are dropped and read again.
     - ``+test=stalls +seed=1``, ``+test=stalls +seed=2``, ``+test=short_frames``
     - pass
   * - R6
     - With one register stage per column the bins have different latencies, which costs
       bubbles at bin changes (514 cycles a frame).
     - serious
     - Each read command travels west to column 0 and then east with the data.
     - ``FIGURE readout_cycles`` of ``+test=workload``, goal at most 512
     - pass, 512 cycles
   * - R7
     - A reset of one domain alone clears only its own FIFO pointers, so stale ring words
       are replayed after release.
     - serious
     - Each reset is latched as a request that the other domain acknowledges. Both pointers
       of both FIFOs are held at zero while either reset is active. A pin held low for 64
       core or 8 ring cycles forces the request, so the handshake registers also leave
       power-up in a known state.
     - ``+test=core_reset``, ``+test=ring_reset``; four-state simulation on the synthesized
       top (every control output known after a 200 ns power-up reset)
     - pass (bench, gate simulation, four-state check)
   * - R8
     - With the muxes behind the banks and one shared address, most tile bank pins have no
       partner across the channel.
     - serious
     - The tile has its own address and enable pins for each bank, grouped opposite that
       bank.
     - pin alignment script at the top: chain and ring partner pins at 0 offset; the top's
       bank-port wires leave their tile pins along the channel (137 um in run 014; miss,
       listed). The read data nets did so because a readout lane took banks three quarters of
       a column apart; lanes now take the two banks of one pair (run 020). Closing the
       channels, whole, over the pairs, or narrowed with a readout corridor in the band, did
       not converge in global routing (runs 018, 020 and 021).
     - miss: bank-port wires up to 22.3 um off their pins; chain and ring pins at 0 offset, one chain wire jogs 0.155 um
   * - R9
     - Four banks turned on their side are wider than a 25,000-cell tile at 2:1.
     - serious
     - Superseded by S4: the banks stand unrotated, four of them span 33 um, and the tile
       width follows from its own area (158 um at 47,000 cells). ``VERTEX_DEPTH`` stays at
       32, because the tile is already above its planned count.
     - trial synthesis count (runs 001 and 003); tile floorplan check
     - utilization check passes (57.95% placed)
   * - R10
     - A 100 ps skew budget breaks hold at FF on every channel hop and at every bank input,
       and no cell may stand in a channel.
     - serious
     - Adjacent tiles arrive within 15 ps at FF, bank clock pins arrive before the tile flops
       that feed them, and the tile's SDC gives ``chain_in`` and ``ring_in`` a negative
       minimum input delay so that the tile pads its own inputs.
     - clock tree script across the hierarchy: every bank clock arrives at least 35.1 ps
       ahead of the tile registers that feed it at SS and 31.1 ps at FF (run 014); adjacent
       tiles within 15 ps at FF on 8 of 10 hops, 37.7 and 37.5 ps on two (miss, listed),
       traced to trunks routed on M2 to M4 (run 018), not yet measured after the fix;
       flat timing script: every channel hop and bank input closes at SS and FF in both
       modes (runs 014 and 015)
     - run 047: every bank at least 19.7 ps ahead at SS and 28.5 ps at FF (pass); all 10 hops within 11.2 ps at FF, the end groups balanced by the top's ECO (pass); flat timing closes every channel and bank group at SS and FF in both modes, the channels into the top's end registers at +14.8 and +12.5 ps at FF on the tiles' mended fast views (pass; run 046: -5.5 and -2.2 ps). Release 1.0 (run 026): banks 23.8 and 27.1 ps ahead, 7 of 10 hops within 15 ps
   * - R11
     - The cell limits are twice the estimates.
     - not adopted
     - The limit is a ceiling on synthesis. The planned size is held by the trial-synthesis
       count against 25,000 cells.
     - trial synthesis count in the run table
     - 46,928 tile cells at synthesis (limit 50,000)
   * - M1
     - At depth 32 two 32-vertex clusters in a row give about 0.62 triangles a cycle.
     - minor
     - The rate holds within a cluster. The gap is reported by ``CLUSTER_CYCLES``.
     - ``FIGURE cluster_gap_cycles`` of ``+test=workload``
     - 325 cycles
   * - M2
     - A swap before the filling pair reaches a cluster boundary splits a cluster. A swap
       only at a boundary leaves accepted whole items (a frame end, whole clusters) waiting
       for the rest of a cluster that the sender has paused inside, so a frame's readout can
       hang on input that has nothing to do with it.
     - serious
     - The pairs swap only between clusters. When the draining pair is done while ingest is
       inside a cluster, the chain master reads the whole items ahead of that cluster from
       the filling pair. Ingest writes first, and waits while the chain master reads an item
       there, so the pair is never read and written in one cycle and a cluster's beats stay
       consecutive on the chain.
     - ``+test=stalls +seed=1``; the pauses case of ``+test=frames``: ten pauses of the
       sender, each checked for the readout of every frame ended before it and for each tile's
       ``TRIANGLES``; five inside a cluster after a frame end, one after three whole clusters,
       three inside the body of a dropped cluster
     - pass for the split; the pauses case is newer than run 026 and fails on its RTL
       (runs 042 and 043 for the mended design)
   * - M3
     - M4 and M6 tracks cannot both stay on grid in a copy turned by 180 degrees.
     - minor
     - Chain and ring pins use M4 only.
     - tile floorplan check
     - chain and ring pins at 0 offset
   * - M4
     - Banks turned on their side have M4 supply stripes running north to south.
     - minor
     - Superseded by S4: unrotated banks keep their stripes east to west.
     - top floorplan
     - floorplan check in CI; not part of the run
   * - S1
     - A core reset pulse of 6 ns is never sampled by the ring side, or a request accepted
       at the next ring edge is erased by the pointer clear.
     - serious
     - The core reset is a latched request. The ring side stops accepting and acknowledges
       before the core enters reset, and the ring reset is handled the same way.
     - ``+test=core_reset``
     - pass
   * - S2
     - A bin origin written while frames overlap applies to part of a frame, or to
       different triangles in different tiles.
     - serious
     - ``CONFIG`` is a shadow register, copied into ``ACTIVE`` when the decoder starts a
       frame. ``FRAMES`` counts the copies.
     - ``+test=config``
     - pass
   * - S3
     - Seven requests accepted in a row cannot all leave while other traffic fills the
       slots, and responses overflow the response FIFO.
     - serious
     - A request is accepted only while fewer than four accepted requests are unanswered.
     - ``+test=ring_reset``; ring traffic in every bench run
     - pass
   * - S4
     - Banks turned by 90 degrees put their gates across those of all other logic, which a
       FinFET process does not allow.
     - serious
     - Banks are placed only at R0, R180, MX or MY.
     - top floorplan check (macro orientation)
     - sign-off macros check passes
   * - S5
     - One retire bit returns both cluster and frame-end credit, so a frame-end retire frees
       a cluster slot and its vertices early.
     - serious
     - A separate ``frame_retire`` field on the chain. ``retire`` is for clusters only.
     - ``+test=frames``, ``+test=short_frames``
     - pass
   * - S6
     - Quads three cycles apart read and write one bank address on one edge, whose result
       the macro does not specify.
     - serious
     - The bank model returns an unknown word in that case, and the resolver forwards at
       distances 1, 2 and 3.
     - ``+test=hazards``
     - pass

Release 1.1 plan
----------------

The plan for release 1.1 (the specification, sections Clock structure and Band) was reviewed
the same way, on the requirements and the plan alone, before the top's tree was built. The
cases below were worked through it, and the plan was fixed as each row says. Rows T6 and T7 are covered by run 035. Run 037 routed the rest of
the plan as built so far but did not reach the top's sign-off or own checks; its ECO left
every clock net as it was at both levels (T2: no clock-pin buffer, 957 clock nets at the
top and 1,215 in the tile unchanged). The other rows wait for a release run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The top's end registers are aimed within 30 ps below the tile's latest register, and
       the top's LVT tree scales 1.51 from SS to FF against the tile's SLVT 1.61, so a group
       that meets a tile's mean at SS is 10.1 ps late at FF. With the later tile mean and the
       pin and wire shares, the west end and east turn hops reach about 24 ps against 15 ps.
     - serious
     - The end groups aim at the mean of the neighbouring tile's port registers at FF. The
       corner term has its own row in the budget, and the stage reports every hop at SS and
       FF. Built in the top's ECO, on extracted wires and the tile's channel clocks at FF
       (commit 8899d35).
     - own clock-tree check, hops (runs 045 to 047)
   * - T2
     - Buffers only at leaves still lets the ECO buffer a tile ``clk`` pin or a bank's clock
       pin (both leaves of the top's tree). One BUFx4 costs 31 to 43 ps at SS, which gives a
       114 ps window, a 24 ps hop and a bank 7.9 ps behind its feeding registers. Pin buffers
       sized for 50 ps at TT reach about 68 ps at SS.
     - serious
     - The ECO's repairs change no clock net and its stage fails if one changed; its only
       clock cells are delay cells at clock gates' clock pins for the end groups (T1) and
       the ingest skid's port registers, put in ahead of the repairs. Tile pin buffers are
       sized at SS on the global route for 40 ps.
     - ECO stage; own clock-tree check
   * - T3
     - The share for the change to routed wire (10 ps) is below what the plan itself states
       (tens of ps), and a 20 ps change puts a bank 3.1 ps ahead, 30 ps puts it 6.9 ps
       behind.
     - serious
     - The trunk is routed before the signal route and kept, so the change falls on leaves
       alone. Its share is 15 ps at SS, and the bank lead is 30 ps.
     - own clock-tree check, skew and banks
   * - T4
     - The ``vis_ready`` gate's leaves come a gate delay (18.5 to 40.7 ps at SS) after its
       clock pin, and a leaf behind a gate cannot take its clock from higher up. Whether gate
       clock pins count as sinks was not said.
     - moderate
     - The gate's clock pin leads the reference registers by the gate's and its subtree's
       delay, and its enable path is budgeted from that. Gate clock pins are internal nodes,
       not sinks. A late gated leaf is brought in at its gate's clock pin.
     - sign-off slack; own clock-tree check
   * - T5
     - The bank lead has the same share at SS and FF, but the routed lead grew from 23.8 ps
       to 27.1 ps at FF, and the corner term is missing: the FF sum is about 92 ps, not 77.
     - moderate
     - Every aim is set at SS and the FF column follows from the corners' ratio: 95 ps at FF,
       5 ps of margin.
     - own clock-tree check, FF
   * - T6
     - The band's 13 tracks a row is before the rails; the table's own totals give 11.5, so
       24 rows are the least and 41 keep 70%. Per side, the readout alone would overfill the
       rows under the banks.
     - moderate
     - Figures corrected. The per-side count on the new floorplan's global route gives 78%
       under the banks, 86% on M6 over the bank and 22% over the banks.
     - ``flow/check/band_tracks.tcl`` (run 033); run 035 routed the band with no overflow and
       no router marker
   * - T7
     - M5 in the channel between columns 1 and 2 is open on one track where ``clk`` enters,
       too narrow for its double spacing (0.120 um).
     - moderate
     - None needed in the flow: the opening is 0.120 um, the wire and its double spacing.
       The text said one track and now gives the width.
     - sign-off routing check, passed in run 035
   * - T8
     - The bank captures the tile's write data up to 68 ps ahead of the tile's reference
       (lead, aiming error and the tile's mean less its earliest register), which the budget
       leaves out.
     - moderate
     - The lead is stated against the tile's mean, up to 53 ps with a balanced tile, and the
       bank-port paths carry it in their budget.
     - flat timing, bank groups
   * - T9
     - The 1.332 um channel is not four rows, M7 cannot be reached from an M5 pin with M6
       closed, and the bank side in each pair was not given.
     - minor
     - Width given as at most five rows, M7 dropped for pin nets, and the north bank at MY,
       the south at R0, stated.
     - top floorplan check
   * - T10
     - The specification named one root, the integration notes two, and the delay line's
       length was not given. Insertion comes to about 562 ps only with release 1.0's line.
     - minor
     - Two BUFx24 roots stated, with the delay line on the earlier tree, and insertion
       derived: about 567 ps at SS.
     - own clock-tree check, insertion
