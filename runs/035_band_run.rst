Band floorplan, routed and signed off
=====================================

Run 035 is ``make signoff SIGNOFF_FLAGS=--record`` of commit 4550b4a in a clean clone with an
empty build folder, at the Makefile's thread counts (8 for each level's flow, 6 for the tile's
sign-off, 8 for the top's), started at 22:58 UTC. Its flow carries run 033's band floorplan
(channels to the band closed to M2, M4 and M6 and narrowed to 1.332 and 1.080 um, 42 rows
beside the banks, each bank's read data pins beside it) and release 1.0's clock trees. It is
the band's first detailed route. The machine is of the project's kind but of another make
than run 032's: 15 cores of an Intel Xeon at 2.60 GHz (family 6, model 106, with AVX-512) and
47 GB. Studies ran beside it at 3 and 4 threads for most of the run.

Result
------

SIGNOFF PASS at both levels (sign-off 1.6d): the tile with 27 checks passed, the top with 29
(not applicable: frozen, antenna, rebuilt, faults, record). ``make signoff`` ended in an error
only because the own clock-tree check failed. Every other own check passed, the pin check
among them for the first time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 032
     - Run 035
   * - tile setup at SS / hold at FF (sign-off)
     - +8.742 / +5.015 ps
     - +6.6 / +3.712 ps
   * - top setup at SS / hold at FF (sign-off)
     - +6.582 / +8.210 ps
     - +9.7 / +1.311 ps
   * - top port skew, clock pin slew at TT
     - 24.8 ps, 50.849 ps
     - 48.4 ps, 48.558 ps
   * - static drop, tile and top (VDD / VSS)
     - 0.23 / 0.25%, 1.07 / 1.04%
     - 0.32 / 0.39%, 1.05 / 1.14%
   * - power, tile and top
     - 9.753 mW, 297.81 mW
     - 9.867 mW, 298.39 mW
   * - top cells of its own
     - 27,867
     - 27,599
   * - own check pins: worst bank-port wire off its pin, chain jog
     - 22.259 um, 0.155 um (fail)
     - 0.000 um, 0.000 um (pass)
   * - own check clock_tree: skew at SS / FF
     - 129.8 / 98.1 ps (fail)
     - 138.7 / 110.1 ps (fail)
   * - hops over 15 ps at FF
     - tile 1 to 2 +24.1, tile 3 to east turn -33.2, east turn to tile 4 +34.3 ps
     - west end to tile 0 -15.5, east turn to tile 4 +21.9 ps
   * - insertion at SS, least bank lead
     - 538.3 ps, 23.8 ps
     - 540.9 ps, 27.0 ps
   * - flat timing, whole design at SS / FF
     - setup +6.6 ps / hold +4.7 ps
     - setup +9.5 ps / hold +1.3 ps

The worst paths are in ``runs/035_worst_paths.txt``. The top's worst hold path is a scan link
in the readout skid, ``spare_data[225]`` to ``spare_data[231]``'s scan input, +1.3 ps at FF
in sign-off and in the flat check, and its capture clock sits behind one of the ECO's
clock-pin buffers. The tile's hold margin, +3.7 ps, is below the 4 to 6 ps by which hold inside
a block can read worse in flat timing; flat timing over both levels read no tile path below
the top's +1.3 ps.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 032 (release 1.0 floorplan)
     - Run 035
     - Wall time (035)
   * - tile synthesis
     - 46,928 cells
     - 46,928 cells
     - 2 min
   * - tile placement
     - setup +23.77 ps
     - setup +24.22 ps, 46,223 cells
     - 2 min
   * - tile global route
     - setup -16.6 ps
     - setup -68.15 ps, hold +4.87 ps at FF, 50,900 cells (see below)
     - 5 min
   * - tile detailed route
     - markers 13,583 ... 0 in 8 iterations
     - markers 13,483, 2,107, 1,604, 26, 7, 6, 6, 0
     - 21 min
   * - tile ECO
     - 71 cells added, 144 nets, two tries
     - 43 cells added, 90 nets, setup -51.5 to +5.9 ps; one try, 0 markers
     - 13 min
   * - tile sign-off
     - SIGNOFF PASS: setup +8.742 ps, hold +5.015 ps, 9.753 mW, latency 246.7 ps, skew 53.6 ps
     - SIGNOFF PASS, 27 passed: setup +6.6 ps, hold +3.712 ps, 9.867 mW, 7,436.6 um2 of
       cells, 3.2703e5 um of wire, latency 260.8 ps, skew 49.8 ps, port skew 23.9 ps
     - 15 min at 6 cores
   * - top placement
     - 27,260 cells at global route
     - 21,066 cells placed
     - 1 min
   * - top clock tree
     - tile pins 323.7 ps, banks -12.6 to +1.9 ps off their aims
     - tile pins 323.2 ps, banks -3.7 to +4.4 ps off their aims, 342 delay cells, leaves
       557.4 to 587.6 ps
     - 1.5 min
   * - top global route
     - setup +5.07 ps, no overflow
     - setup -80.73 ps (the ``vis_ready`` clock gate's enable), hold -63.78 ps at FF before the
       ECO, no overflow, 27,200 cells
     - 8 min
   * - top detailed route
     - markers 15,502 ... 0 in 11 iterations
     - markers 14,019, 2,430, 1,959, 202, 42, 15, 13, 13, 1 (seven times), 0 in 16 iterations
     - 1 h 40 min (20.5 GB)
   * - top ECO
     - 651 cells added, 1,637 nets, 19 clock-pin buffers on 11 nets
     - 443 cells added, 12 resized, 871 nets, 9 clock-pin buffers on 8 nets; hold -39.5 to
       +9.0 ps at FF
     - 4 min
   * - top ECO route
     - one try, 0 markers
     - one try, markers 3,521, 1,137, 1,103, 26, 9, 9, 0
     - 48 min
   * - top sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - with the own checks 54 min (02:31 to 03:25)

The tile's flow took 46 min (22:58 to 23:44) and the top's 2 h 47 min (23:44 to 02:31).
The whole run ended at 03:25, after 4 h 27 min, with about 7 threads of studies beside it
for most of that time; the top's detailed route peaked at 20.5 GB.

Stage digests (``make digests``; the synthesis netlists' digests are taken with their src
attributes, as ``flow/common/digests.sh`` did at 4550b4a; without them the tile's is
``b937f6a55f6b0b9ebca6a8faa0a58a48bbbcce474b52d86bd7d61936b844d06f``):

.. code-block:: text

   mtr_tile
   1_synth.v              0858c2072478f57b375476a28eb8f3852d9a85daf6573ea6f13dcfbcd29a85a9 6457547 bytes
   2_1_floorplan.odb      b3985a3961fe07ca1a154a8475b508fbc60251bd0b1287f060fdaae4b31593fe 24969604 bytes
   2_2_pdn.odb            e83a57d54f652f2892e1dc5070b54a57cadd1d7ead47fc0a18bee3fb235e74d8 26419648 bytes
   2_floorplan.odb        d2a6d4a991be9ee759ffb773d0c8c279ba864a953b191b18a4d226d014b56710 27079536 bytes
   3_place.odb            92cc26e420fec733c1df26e3ca2fc6ffe6158f1d067f0ffec8a2902eb76e8079 26772614 bytes
   4_cts.odb              de68dc4a3d0ae4f727261623649dff5baae5fe52915f3a24a0a933b49b9721d6 28368240 bytes
   5_1_grt.odb            3db4f62fea21dea7f068e466884c78c641120cce922eaf36489735b8eec30b70 53065798 bytes
   5_2_route.odb          0dd08293ad993425af31509735f642ce35b5839ec21120286e3f700625729055 81700620 bytes
   5_3_eco_repair.odb     2de573e9291358818497f37e024bc9f769737b6b2862d141654d95cbb7a3755d 126776202 bytes
   5_3_eco.odb            05635355c5af7eb06385ded993ea1df7d5fc145002216ce1f060d6a559b4cca6 126985377 bytes
   6_final.odb            dbfe38019972b15694ef17f3267a60ee0b01284a3b1c4358d7c2d82f2bb1f532 162930962 bytes
   6_final.def            3254f369e53627e7b2051e096e3feb5687c1c9e77dd940926f695a3145631840 70997331 bytes
   6_final.v              067ce6383a8c053b8a00926ce65e589d576309d50213748bba73d705eeb9fda0 10309466 bytes
   6_final_pg.v           1161d4d180fa5055361be4e3ff44c47508ee20f08c42416d5c37b990709b491f 22333583 bytes
   6_final.spef           104d9c61a8fa63657387c494d68b7adad9e57480cc758ea65eab4365265405c4 88205017 bytes (without *DATE)
   mtr_tile.lef           0bf40b5c76bbad2e4baeb4546183bef2a78ed05794b4cd8b2549d0432f6792d2 171673 bytes
   mtr_tile_slow.lib      92197ed102d4b38e35f0d08ec279cdfc26cd96ac0734397c27dda2d87419dfd8 928268 bytes
   mtr_tile_fast.lib      05c4bdeee3c38b422d434a6bb802515f2a3b0b9d58bd0c2058c7fb3fb7da8897 925219 bytes
   mtr_tile_typical.lib   63e85dbb8119209475269ba538c210ff5113d15cd66398bdc9b0573b75b28824 926121 bytes

.. code-block:: text

   mtr_top
   1_synth.v              c9e15011aeabcb084f341b8a216a80ad21096e9aa6b3f7876598f940e72d12d4 3694701 bytes
   2_1_floorplan.odb      5d534f78f79e0db433af1b60b2a096080a204f6b481fee349d13a5bd99bb7d44 14193641 bytes
   2_2_pdn.odb            3c240b1320138532963207072d79f9d9791131d3da590f1d23a5669fc6064276 19438356 bytes
   2_floorplan.odb        3303d0305a1d11bce3eff3c180950d80ed045c1d87dd692e8566dc06a527ffe9 19764740 bytes
   3_place.odb            be3662bb7b203c38f6db86ed2231d68acba9fc625152b5fbcd7c843b30922c4b 21151707 bytes
   4_cts.odb              cbf397b61e0a5c8e5f0fe57979245387c5ef9cca7725d0dc3ecef5cf6c075ee0 23507970 bytes
   5_1_grt.odb            3870cebe6ef77bde69865ae9ad71a38d491e6a25a57a232d1b26cd3cd935eb04 60159726 bytes
   5_2_route.odb          4a8c0055cc2d6d89289d727c04ded60c12d2804a8453f19d862db0f669ae085e 78070305 bytes
   5_3_eco_repair.odb     2a683959e6ddf7e7ac933b45107d38a67575d4818e24ba6bc4fda3c527e903d1 108450273 bytes
   5_3_eco.odb            38301e43c21ddfb478c24db8b70463c642f45a7b07fd6c05e04d8921112df66f 109059029 bytes
   6_final.odb            167a6bda716593bb94dc427fbe9942425bfe4e810578c16511c75f50d8049d08 266355797 bytes
   6_final.def            44782ddc99b65c7cdfa5677c4d16c7dfd96c10e21edcefe2bfb2c7031ac9898c 103825099 bytes
   6_final.v              ef069021cc74b3b7089b3041cef495c6a345294fb451c98583456a5569fb3622 5204011 bytes
   6_final_pg.v           5569902bde9983a5d7c0828b2745090d112c2d2b8101fc5082ecc8a72330ffee 52513757 bytes
   6_final.spef           bd18e143f7fce747adcfb367497c2432ff714020423283d14d1959ef26dc9aa6 75095099 bytes (without *DATE)
   mtr_top.lef            b14e067a0a34cd460436ecc8efd3c1a59eb562d43347acee006e80bca0fc8c17 105261 bytes
   mtr_top_slow.lib       0eded096a2921c7f39bf50a387364ff3147ca7630c30d551bea7def79f40668d 490919 bytes
   mtr_top_fast.lib       4a1b4ff558d2acf1e1c276108ff73c287c217aff60d9fc928b6ccddf54990eff 489784 bytes
   mtr_top_typical.lib    2b9eb324c6a0cb502c488c02f66359f190a85841c44f380d1302406127d35b28 490577 bytes

Tile global route
-----------------

The tile's global-route stage ended at -68.15 ps (TNS -1,601 ps), all on the reciprocal's
``product_pair_4`` registers. Its setup repair had reached +5.08 ps. The last slew repair of
the stage then put a BUFx2 (``fanout9042``) before 24 of the reciprocal's loads, at 181 ps of
slew, and nothing repaired setup after it. One setup pass on this database gave +5.7 ps, and
the ECO removed the buffer again (+5.9 ps). Commit f1a74d1 adds that pass to the stage. The
same figure had been read as the cost of the tile's clock balance in run 034, whose record now
says so.

Pins and channels
-----------------

The own pin check passes at every channel. Every chain and ring pin pair of the seven tile
hops lines up at 0.000 um with its wire, the chain wire from tile 5 to tile 6 that jogged
0.155 um in runs 026 to 032 is straight, and every one of the 376 bank ports of each tile has
its wire on its pin's track along the band edge (0.000 um; 22.259 um in run 032). The
channels check passes with no cell in any channel.

Own checks
----------

From the run's make output:

* pins, channels, scan_shift, four_state, utilization (57.80% placed, 62.36% routed), slvt
  (tile 18.44%, top 0%) and ir (1.369% and 1.528% over both levels) pass.
* flat_timing passes in all four sessions; every channel hop and bank group closes. The two
  functional sessions each print 3,962 ``Warning 101 ... object 'NULL' not found`` lines from
  the parasitics item. That is 456 open outputs in each tile and 314 at the top, the clock
  tree's clkload cells among them, whose missing net the item asked for. The item's script now
  counts them (commit dfa2c48); rerun on this run's func SS session it printed no warning and
  ``3962 open outputs``.
* clock_tree fails at SS and FF (table above). The earliest clock is bank
  ``g_tile[7].g_bank[1]``'s read clock at 402.2 ps, and the latest the readout skid's
  ``spare_data[231]`` at 540.9 ps, behind one of the 9 clock-pin buffers that the ECO added
  after the balance.

Not run
-------

The release 1.1 top tree (tile pin buffers, the clock-pin slew split and the ECO without clock
buffers) and the tile's slack-limited balance came after this run and are not in it.
