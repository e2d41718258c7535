Clean run on another machine
============================

Run 032 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 3022d32 with an
empty build folder, at the Makefile's thread counts (8 for each level's flow, 6 for the tile's
sign-off, 8 for the top's), started at 17:12 UTC. Its flow files are those of runs 026 and
031; 3022d32 adds only ``make digests``, which ``make signoff`` runs at its end. The machine
is of the project's kind but not the one of runs 026 and 031: 15 cores of an AMD EPYC
(family 25, model 1, AVX2 without AVX-512) and 47 GB. Two studies ran beside it at 3 and 4
threads (runs 033 and 034), so about 15 threads were busy for most of the run and its wall
times are longer than run 031's.

A build of the same flow files on a third machine of this kind had matched runs 026 and 031
through the tile's placement and then parted from them (tile sign-off setup +5.92 ps, 89 ECO
cells, a top route ending with 3 markers after about 5 h). This run asks whether a rebuild on
another machine repeats the recorded figures.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 031
     - Run 032
     - Wall time (032)
   * - tile synthesis
     - 46,928 cells
     - 46,928 cells
     - 2 min
   * - tile placement
     - setup +23.77 ps
     - setup +23.77 ps, 58% utilization
     - 3 min
   * - tile detailed route
     - 0 markers, 22 min
     - markers 13,583, 2,310, 1,660, 47, 3, 2, 2, 0
     - 22 min
   * - tile ECO
     - 71 cells added, 144 nets; try 1 stops on DRT-1231 at
       ``u_vertex_store/g_entry[13].value[30]``, try 2 ends with 0 markers
     - the same, pin included
     - 26 min
   * - tile sign-off
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 27 passed, the same figures: setup +8.742 ps, hold +5.015 ps, 9.753 mW,
       7,451.1 um2 of cells, 3.3368e5 um of wire as the report rounds it
     - 25 min at 6 cores
   * - top clock tree
     - tile pins 323.7 ps, banks -12.6 to +1.9 ps off their aims
     - the same lines: 323.7 ps, -12.6 to +1.9 ps, 331 delay cells, leaves 555.8 to 585.4 ps
     - 3 min
   * - top detailed route
     - markers 15,502, 2,826, 2,075, 228, 62, 12, 12, 2, 2, 2, 0
     - the same at every iteration
     - 1 h 47 min
   * - top ECO
     - 651 cells added, 83 resized, 1,637 nets, 19 clock-pin buffers on 11 nets
     - the same
     - 3 min
   * - top ECO route
     - one try, markers 6,341, 967, 865, 12, 4, 4, 2, 2, 0
     - the same
     - 44 min
   * - top sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed (see below)
     - 8 cores; with the own checks 21:07 to 22:12

The tile's flow took 63 min (17:12 to 18:15) and the top's 2 h 52 min (18:15 to 21:07); the
top's detailed route used 13.9 GB at its peak. The whole run ended at 22:12, after 5 h.

So this machine repeated the records at every stage that they give a figure for, and the
sign-off figures to the last digit. Run 031 kept no digests, so byte identity with it is not
known; the figures that its record gives are all equal. Where the third machine's build first
parted is still not known, since it kept no digests either. It matched at placement and
differed at the tile's ECO, so it parted in the tile's clock tree, global route or detailed
route. From this run on, ``make signoff`` writes each level's stage digests, and a build
elsewhere can be compared with these:

.. code-block:: text

   mtr_tile
   1_synth.v              dab062a40cba3b05fe4ede5ba5a3b320e3be083d7b046dbd50e59a13cab45df4 6457547 bytes
   2_1_floorplan.odb      5e5c275b1b0848c11ec3c7c0d16b29e9d12e04bad64c3fa01126debbe5c8db1b 24969604 bytes
   2_2_pdn.odb            a7921ae75c6d95c94279c19c376dd4d6ff65c2fc2837c5bdb29f29ae4f370c96 26419648 bytes
   2_floorplan.odb        46ebcf7407f3707031a0fd46edeb5ce2013ba5c6f4bcf420a3a6b2f3c33757ab 27079536 bytes
   3_place.odb            00810689fafd62e142694403e45684ca39d33039bb82e75dd0724d2fcb7cebf8 26830376 bytes
   4_cts.odb              bdbb08d55ec79111d2f55cad5d24cca51d4161603ba8300d1640f6f3ed7bdd17 28297703 bytes
   5_1_grt.odb            b5aae8becea7c79e3cd66dd1668299f492a9d4229b87caf910ace958d21ab50a 53201197 bytes
   5_2_route.odb          55727f14596a1b238821968aca25b01a18dfadd83fc36158146255f52f01c815 82039608 bytes
   5_3_eco_repair.odb     0a639d62e4571d3b3d2042395d87e2b09e79e05d95d6317d96ccbe2114bda068 127478497 bytes
   5_3_eco.odb            d5e9a603a13022678deecf0273ee91c8ea07efafa80ac648818c506c43767d66 127721902 bytes
   6_final.odb            42e486d2a327099cf64f8871b664139c084dbeab69a99adc93c0123a7b944301 163560873 bytes
   6_final.def            1b9222112ad4e805dc69006df9e853db1d415e6acece370b948aa730199f5b12 71324894 bytes
   6_final.v              b59af93cac334c507f6596541a3b7804f296b1ceadbffc1f11e4bc9c38783295 10302545 bytes
   6_final_pg.v           f1be857e78a2936add76a05175843700d6ce241534cfb6e7635da038a68c2cb8 22296422 bytes
   6_final.spef           bccb1da1b82ee135cf574b717d072d276d8fb8c41b19e2ad2221ae50d2a5cc8f 89036430 bytes (without *DATE)
   mtr_tile.lef           1d4b956897a07f8980fd8b64e9fedd8f3b5288c5619d62e67f9b12d527d7e65c 171673 bytes
   mtr_tile_slow.lib      d9a334da211d4fa568d0d4d3c43d3355e4947d54cfe8b470c0b8110f519945dc 927960 bytes
   mtr_tile_fast.lib      bafe395455cf1c18681b98ed3b4a7af94316342065a1380aa56ef653557bdab1 925134 bytes
   mtr_tile_typical.lib   32b649cf0c20527333f6d503c10c1c9602c10c5818ed43761d4b17bc5c5bc94d 925929 bytes

.. code-block:: text

   mtr_top
   1_synth.v              2f90e0637746140d020b4428631b6d5c082512b4e58addba1f6a2a0eb88ad87f 3694701 bytes
   2_1_floorplan.odb      bd83937e4601171d3ccb96ef574f258c2e5483a444db61717702125a483c5117 14071721 bytes
   2_2_pdn.odb            7c9c8801441d3fefc0c8eadc560e76124cce34859f5a7614870d78a5ab350449 18834417 bytes
   2_floorplan.odb        674968364dd4e284b38e973531b2c93afc655776c6496b5b81272bbd6dd60378 19160801 bytes
   3_place.odb            36f0f882056c295bdb8d75187879e6c459f1bf8a2fff23fa8cbcc33d2b5fd9bc 20521142 bytes
   4_cts.odb              692d12008847d30de36ae0fa19d93bd1a8da5f1288c1f3d6b4dc58f73d1c7454 22944231 bytes
   5_1_grt.odb            29b01e8bd3c8ffb57aac1385a567e8357f69c6594e932c3cfbe269f97f473183 59678492 bytes
   5_2_route.odb          b38ad4c0d43325910336dda327c2079f48bb01bde2099a3279fc9ad204653aca 77847314 bytes
   5_3_eco_repair.odb     afdeb6ea0a36aa2e1d4ddc286e6043b2da32b438bf1196bc543b6fd4d446d4e4 108809260 bytes
   5_3_eco.odb            a4d375e4b22ae54bccc31e4a7ef564e7986ae07b39aab2bae85ea2ab1263abde 109879540 bytes
   6_final.odb            34d589a7e58d27f764ab9b36a7db58d1e033ca4a33b42ef7da4bdb28e50dc7cc 220079717 bytes
   6_final.def            ad4b20dffab863b3cb48446c4c99ef7920f6e49e9c10ae5082104ffd5695b779 85247554 bytes
   6_final.v              7462c7fd9e11c9dd9b89536815e7baf7929f32a906bcbb5aa894fec3a4bd78cd 5221293 bytes
   6_final_pg.v           d0b063bc97014a9189560f8e9a0c30c0af1222178b4362ff8cf4eabb0c50cce5 38919361 bytes
   6_final.spef           b0c8ef23aae25285d2fa6feab75f834b380d29942d5c3f35b74199465cd93bcc 71787233 bytes (without *DATE)
   mtr_top.lef            426abb9945fa627ca4a365dc9395fc1a56f79ad2ef19853e8939a38fba6222ff 105261 bytes
   mtr_top_slow.lib       cfbd7bdccc2f8169c4ee0a1dbecbcfe456db1522729cbc61b46a8a8ca43d6b85 490902 bytes
   mtr_top_fast.lib       f5e5ffb6bcba7b85d913f300a3518f0cf4d65a183ccdd9168ed98af4c10b15ef 489761 bytes
   mtr_top_typical.lib    2ffd718a25ef6357eb169f78104b409170c125b3fda272c12bdfb7d3cfe9999f 490493 bytes

Top sign-off
------------

From ``build/signoff/logs/mtr_top.log`` and ``build/signoff/mtr_top/report.json`` (sign-off
1.6d): SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, faults, record.
Every figure is run 031's, and ``--record`` left the clone's ``runs/signoff.csv`` unchanged:

* slack: setup +6.582 ps at SS (``clu_data[218]`` into ``u_ingest/u_skid/out_data[218]``), hold
  +8.210 ps at FF, 27,636 timed endpoints;
* clocks: clock pin slew at most 50.849 ps at TT (``u_readout/clear_last[1]``), port skew 19.5 ps
  at SS, 21.7 ps at TT and 24.8 ps at FF around a mean of 478.8 ps at SS;
* ir: VDD 1.0706%, VSS 1.0394% (limit 1.5%); power 297.81 mW; routing 0 violations;
* drc on 303 of the 1,512 windows, lvs, bench, gatesim, coverage, equivalence pass;
* mutants 27 of 30 (3 more proved equivalent) and 17 of 20 in control, the same survivors.

Own checks
----------

From the run's make output:

* scan_shift, four_state, channels, utilization (57.95% placed) and slvt (tile 18.38%, top 0%)
  pass.
* flat_timing passes in every session, with run 031's worst paths: func at SS setup +6.6 ps
  (``clu_data[218]``), hold +15.1 ps; func at FF setup +154.3 ps, hold +4.7 ps
  (``u_tile5/u_resolver/quad_ready``); shift at SS setup +336.7 ps. The func sessions each
  print 4,131 lines ``Warning 101: flat_timing_design.tcl line 160, object 'NULL' not found``
  from the parasitics item's search for loaded drivers; the item passes, and which drivers
  the warning stands for was not traced, so that item may not have looked at them.
* clock_tree fails as in run 031: skew 129.8 ps at SS (98.1 ps at FF), insertion 538.3 ps,
  every bank ahead by at least 23.8 ps at SS and 27.1 ps at FF, and at FF the hops from tile
  1 to tile 2 (+24.1 ps), tile 3 to the east turn (-33.2 ps) and the east turn to tile 4
  (+34.3 ps) over 15 ps.
* pins fails as in run 031: 254 to 318 bank ports of each tile with wires off their pins, up
  to 22.259 um, and ``chain_out_data[203]`` from tile 5 to tile 6 jogging 0.155 um.
