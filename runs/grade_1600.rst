1.6 GHz grade on release 1.4's layouts
======================================

The layouts of release 1.4 (commit ``b595e67``: the tile, and the top after metal revision 0x02, from the clean clone's ``make signoff``) were timed at the 1.6 GHz grade before any change, for the plan (specification, Speed grades).
The run was made on 2026-12-26 with the grade's configurations and constraints of the commit that adds this record, in a scratch copy of the project whose build folder held release 1.4's layouts and whose RTL was release 1.4's with metal revision 0x02.

* ``signoff run signoff/cfg_tile_1600.toml --only slack,electrical,clocks``, with the tile's budgets derived again: link, commit and abort inputs at 330 ps. The link figures below come from this run, and the budget was then set to 350 ps after flat timing (below).
* The same with the 1.5 GHz budgets carried over (400 ps on the link, commit and abort inputs), in a scratch copy of the constraints.
* ``signoff run signoff/cfg_top_1600.toml --only slack,electrical,clocks``, with the tiles' release 1.4 views.
* Flat timing (``scripts/flat_timing.tcl``) in ``func`` at SS and FF with ``constraints/cfg_top_1600_func.sdc`` on release 1.4's flat inputs.

Electrical passed in all three sign-off runs, and so did clocks. The top's clocks group ended after 3,291 s, after the tables below were first written: port registers within 17.6 ps of their mean arrival (31.25 ps allowed at 625 ps), clock slew 41.7 ps at TT and a mean latency of 561.4 ps. The tables below were written by ``scripts/path_classes.py --rst`` from each run's ``timing/func/SS/sta.tsv`` and ``timing/func/FF/sta.tsv``. Hold rows with 20 ps or more are left out.

Tile, budgets derived again
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Class
     - Worst slack (ps)
     - Missing endpoints
     - Worst path
   * - setup SS
     - PE ready into the write slot
     - -27.7
     - 323 of 608
     - ``pe_write_ready[0]`` to ``g_port[0].u_port.write_data[0]$_DFFE_PP_/D``
   * - setup SS
     - ingress and dispatch
     - -17.2
     - 12 of 5164
     - ``u_ingress.read_select[4]$_SDFFE_PP0P_/QN`` to ``u_dispatch.dict_count[1]$_SDFFE_PP0P_/D``
   * - setup SS
     - lane credits and head select
     - -10.6
     - 13 of 3975
     - ``g_lane[0].u_lane.credits[21]$_SDFFE_PP1P_/QN`` to ``g_lane[0].u_lane.head_select[7]$_DFFE_PP_/D``
   * - setup SS
     - PE port queues and leaves
     - 5.3
     - 0 of 13909
     - ``g_port[5].u_port.g_leaf[1].u_leaf.occupied[2]$_SDFFE_PP0P_/QN`` to ``g_port[5].u_port.queue_word0[49]$_DFF_P_/D``
   * - setup SS
     - outputs to the spine
     - 14.4
     - 0 of 7
     - ``u_ingress.link_credit$_SDFF_PP0_/QN`` to ``link_credit``
   * - setup SS
     - link, commit and abort inputs
     - 36.7
     - 0 of 133
     - ``link_data[118]`` to ``u_ingress.in_data[118]$_DFF_P_/D``
   * - setup SS
     - reset input
     - 49.5
     - 0 of 1
     - ``rst_n`` to ``reset_n$_DFF_P_/D``
   * - setup SS
     - outputs to the PEs
     - 54.2
     - 0 of 592
     - ``g_port[7].u_port.write_valid$_SDFF_PP0_/QN`` to ``pe_write_valid[7]``
   * - setup SS
     - other in the tile
     - 102.3
     - 0 of 149
     - ``reset_n$_DFF_P_/QN`` to ``u_ingress.write_select[1]$_SDFFE_PP0P_/D``
   * - setup SS
     - scan inputs
     - 125.8
     - 0 of 32
     - ``scan_in[0]`` to ``g_lane[1].u_lane.credits[12]$_SDFFE_PP1P_/SI``
   * - setup SS
     - scan outputs
     - 170.2
     - 0 of 32
     - ``g_lane[0].u_lane.mid_word[27]$_DFF_P_/QN`` to ``scan_out[5]``
   * - hold FF
     - link, commit and abort inputs
     - 6.3
     - 0 of 133
     - ``link_data[94]`` to ``u_ingress.in_data[94]$_DFF_P_/D``
   * - hold FF
     - PE port queues and leaves
     - 8.4
     - 0 of 14276
     - ``g_port[0].u_port.g_leaf[2].u_leaf.store[54]$_DFF_P_/QN`` to ``g_port[0].u_port.g_leaf[1].u_leaf.store[9]$_DFF_P_/SI``
   * - hold FF
     - ingress and dispatch
     - 8.9
     - 0 of 5155
     - ``g_lane[2].u_lane.store[208]$_DFF_P_/QN`` to ``u_dispatch.literal_data[49]$_DFF_P_/SI``
   * - hold FF
     - other in the tile
     - 9.1
     - 0 of 138
     - ``g_port[6].u_port.g_leaf[0].u_leaf.store[208]$_DFF_P_/QN`` to ``spare_g26_SDFHx1_1/SI``
   * - hold FF
     - lane credits and head select
     - 9.2
     - 0 of 3995
     - ``g_lane[0].u_lane.store[290]$_DFF_P_/QN`` to ``g_lane[0].u_lane.store[209]$_DFF_P_/SI``
   * - hold FF
     - scan inputs
     - 12.8
     - 0 of 32
     - ``scan_in[25]`` to ``g_port[0].u_port.g_leaf[2].u_leaf.store[125]$_DFF_P_/SI``
   * - hold FF
     - outputs to the spine
     - 14.8
     - 0 of 7
     - ``u_ingress.store[100]$_DFF_P_/QN`` to ``done_q$_SDFF_PP0_/SI``
   * - hold FF
     - PE ready into the write slot
     - 16.7
     - 0 of 241
     - ``pe_write_ready[1]`` to ``g_port[1].u_port.write_data[30]$_DFFE_PP_/D``
   * - hold FF
     - reset input
     - 16.9
     - 0 of 1
     - ``rst_n`` to ``reset_n$_DFF_P_/D``

Tile, 1.5 GHz budgets carried over
----------------------------------

Only the classes that miss.

.. list-table::
   :header-rows: 1

   * - Check
     - Class
     - Worst slack (ps)
     - Missing endpoints
     - Worst path
   * - setup SS
     - link, commit and abort inputs
     - -33.3
     - 133 of 133
     - ``link_data[118]`` to ``u_ingress.in_data[118]$_DFF_P_/D``
   * - setup SS
     - PE ready into the write slot
     - -27.7
     - 323 of 608
     - ``pe_write_ready[0]`` to ``g_port[0].u_port.write_data[0]$_DFFE_PP_/D``
   * - setup SS
     - ingress and dispatch
     - -17.2
     - 12 of 5164
     - ``u_ingress.read_select[4]$_SDFFE_PP0P_/QN`` to ``u_dispatch.dict_count[1]$_SDFFE_PP0P_/D``
   * - setup SS
     - lane credits and head select
     - -10.6
     - 13 of 3975
     - ``g_lane[0].u_lane.credits[21]$_SDFFE_PP1P_/QN`` to ``g_lane[0].u_lane.head_select[7]$_DFFE_PP_/D``

Top, with the tiles' views
--------------------------

The top's sign-off also reads the tiles' minimum period: ``min_period/func/SS`` -29.0 ps at ``u_tile0/clk``, 8 of 8 tile clock pins, against the view's 654.0 ps.

.. list-table::
   :header-rows: 1

   * - Check
     - Class
     - Worst slack (ps)
     - Missing endpoints
     - Worst path
   * - setup SS
     - PE ready into the tiles
     - -35.4
     - 59 of 64
     - ``pe_write_ready[25]`` to ``u_tile3/pe_write_ready[1]``
   * - setup SS
     - memory data into the skid buffer
     - -30.2
     - 671 of 957
     - ``cm_rsp_data[151]`` to ``u_skid.head_data[151]$_DFFE_PP_/D``
   * - setup SS
     - skid buffer to the transmitters
     - -25.9
     - 572 of 1207
     - ``u_skid.head_data[1]$_DFFE_PP_/QN`` to ``u_transmitter4.has_credit$_DFF_P_/D``
   * - setup SS
     - memory handshakes into the reader
     - -20.9
     - 60 of 75
     - ``cm_rsp_valid`` to ``u_reader.head_remaining[14]$_DFFE_PP_/D``
   * - setup SS
     - skid buffer
     - -17.7
     - 60 of 726
     - ``u_skid.head_data[103]$_DFFE_PP_/QN`` to ``u_skid.head_data[150]$_DFFE_PP_/D``
   * - setup SS
     - reader
     - -9.6
     - 2 of 119
     - ``u_reader.queue_read_pointer[1]$_SDFFE_PP0P_/QN`` to ``u_reader.request_address[18]$_DFFE_PP_/D``
   * - setup SS
     - load timer and events
     - -9.3
     - 5 of 120
     - ``u_load_timer.age[2][0]$_DFFE_PP_/QN`` to ``u_load_timer.age[2][10]$_DFFE_PP_/D``
   * - setup SS
     - parser, CRC and held beat
     - 6.6
     - 0 of 2946
     - ``u_skid.head_data[103]$_DFFE_PP_/QN`` to ``u_parser.held_data[369]$_DFFE_PP_/D``
   * - setup SS
     - register block on axi_clk
     - 15.3
     - 0 of 697
     - ``u_core_events.decision_record[16]$_DFFE_PP_/QN`` to ``u_registers.aborts[15]$_SDFFE_PP0P_/D``
   * - setup SS
     - commit loop and stations
     - 17.5
     - 0 of 2167
     - ``u_commit.abort$_SDFF_PP0_/QN`` to ``u_core_events.decision_record[3]$_DFFE_PP_/D``
   * - setup SS
     - tile pins (links, done, credit)
     - 28.7
     - 0 of 1089
     - ``u_transmitter0.link_data[58]$_DFFE_PP_/QN`` to ``u_tile0/link_data[58]``
   * - setup SS
     - AXI4-Lite ports
     - 52.5
     - 0 of 98
     - ``s_axi_wstrb[3]`` to ``u_registers.write_full$_DFFE_PP_/D``
   * - setup SS
     - scan inputs
     - 56.2
     - 0 of 270
     - ``scan_in[268]`` to ``u_station7_south.out_data[61]$_DFFE_PP_/SI``
   * - setup SS
     - outputs to memory and PEs
     - 65.2
     - 0 of 5050
     - ``u_reader.cm_req_beats[9]$_DFFE_PP_/QN`` to ``cm_req_beats[9]``
   * - setup SS
     - transmitters
     - 116.1
     - 0 of 839
     - ``spare_g45_SDFHx1_1/QN`` to ``u_transmitter0.link_data[10]$_DFFE_PP_/SI``
   * - setup SS
     - resets and clocking
     - 119.3
     - 0 of 41
     - ``u_core_events.decision_toggle$_SDFF_PP0_/QN`` to ``u_reset.axi_link_rst_n$_SDFF_PP0_/SI``
   * - setup SS
     - other at the top
     - 153.1
     - 0 of 278
     - ``spare_g47_SDFHx1_1/QN`` to ``u_skid.second_data[17]$_DFFE_PP_/SI``
   * - hold FF
     - memory data into the skid buffer
     - 6.8
     - 0 of 1024
     - ``cm_rsp_data[281]`` to ``u_skid.second_data[281]$_DFFE_PP_/D``
   * - hold FF
     - commit loop and stations
     - 10.4
     - 0 of 2150
     - ``u_station3_north.out_data[66]$_DFFE_PP_/QN`` to ``u_station3_north.out_data[69]$_DFFE_PP_/SI``
   * - hold FF
     - other at the top
     - 10.9
     - 0 of 283
     - ``spare_g47_SDFHx1_0/QN`` to ``spare_g47_SDFHx1_1/SI``
   * - hold FF
     - transmitters
     - 12.0
     - 0 of 1123
     - ``u_transmitter5.link_data[49]$_DFFE_PP_/QN`` to ``u_transmitter3.link_data[122]$_DFFE_PP_/SI``
   * - hold FF
     - parser, CRC and held beat
     - 12.2
     - 0 of 3712
     - ``u_parser.held_data[156]$_DFFE_PP_/QN`` to ``u_parser.held_data[201]$_DFFE_PP_/SI``
   * - hold FF
     - AXI4-Lite ports
     - 12.2
     - 0 of 98
     - ``s_axi_awaddr[5]`` to ``u_registers.write_address[3]$_DFFE_PP_/D``
   * - hold FF
     - memory handshakes into the reader
     - 12.9
     - 0 of 76
     - ``cm_rsp_valid`` to ``u_reader.head_last$_DFFE_PP_/D``
   * - hold FF
     - skid buffer
     - 13.3
     - 0 of 653
     - ``u_skid.second_data[61]$_DFFE_PP_/QN`` to ``u_skid.second_data[3]$_DFFE_PP_/SI``
   * - hold FF
     - skid buffer to the transmitters
     - 13.4
     - 0 of 119
     - ``u_skid.second_data[212]$_DFFE_PP_/QN`` to ``u_transmitter4.link_data[9]$_DFFE_PP_/SI``
   * - hold FF
     - load timer and events
     - 13.8
     - 0 of 178
     - ``u_reader.cm_req_beats[0]$_DFFE_PP_/QN`` to ``u_core_events.crc_record[34]$_DFFE_PP_/SI``
   * - hold FF
     - register block on axi_clk
     - 16.9
     - 0 of 750
     - ``u_registers.entry1[4]$_DFFE_PP_/QN`` to ``u_registers.read_pointer_sample[1]$_SDFF_PP0_/SI``
   * - hold FF
     - PE ready into the tiles
     - 17.0
     - 0 of 64
     - ``pe_write_ready[8]`` to ``u_tile1/pe_write_ready[0]``
   * - hold FF
     - reader
     - 19.3
     - 0 of 66
     - ``u_reader.tail_tokens[2]$_DFFE_PP_/QN`` to ``u_reader.head_tokens[0]$_DFFE_PP_/SI``

Flat timing
-----------

Excerpt of the flat timing summaries at SS and FF (``func``, 625 ps):

::

   SETUP
     WNS -32.8 ps  TNS -32026.1 ps  violating endpoints 3323
   FAIL setup: WNS -32.8 ps, TNS -32026.1 ps, 3323 endpoints
     class          violating     TNS ps   worst paths: slack ps, startpoint -> endpoint
     top to tile         1141    -9574.4
                                             -31.9  pe_write_ready[25] -> u_tile3/g_port[1].u_port.read_pointer$_SDFFE_PP0P_/D
                                             -31.8  pe_write_ready[57] -> u_tile7/g_port[1].u_port.read_pointer$_SDFFE_PP0P_/D
                                             -29.8  pe_write_ready[33] -> u_tile4/g_port[1].u_port.read_pointer$_SDFFE_PP0P_/D
     tile to top            0        0.0
                                              18.9  u_tile6/g_port[2].u_port.write_data[35]$_DFFE_PP_/QN -> pe_write_data[3235]
                                              20.0  u_tile6/g_port[7].u_port.write_data[40]$_DFFE_PP_/QN -> pe_write_data[3560]
                                              20.1  u_tile2/g_port[7].u_port.write_data[40]$_DFFE_PP_/QN -> pe_write_data[1512]
     tile to tile         496    -4733.4
                                             -29.0  u_tile2/g_lane[0].u_lane.credits[21]$_SDFFE_PP1P_/QN -> u_tile2/g_lane[0].u_lane.head_select[7]$_DFFE_PP_/D
                                             -29.0  u_tile4/g_lane[0].u_lane.credits[21]$_SDFFE_PP1P_/QN -> u_tile4/g_lane[0].u_lane.head_select[7]$_DFFE_PP_/D
                                             -29.0  u_tile1/g_lane[0].u_lane.credits[21]$_SDFFE_PP1P_/QN -> u_tile1/g_lane[0].u_lane.head_select[7]$_DFFE_PP_/D
     top only            1686   -17718.3
                                             -32.8  cm_rsp_data[300] -> u_skid.head_data[300]$_DFFE_PP_/D
                                             -31.2  cm_rsp_data[151] -> u_skid.head_data[151]$_DFFE_PP_/D
                                             -30.8  u_skid.head_data[1]$_DFFE_PP_/QN -> u_transmitter4.has_credit$_DFF_P_/D
   
   HOLD
     WNS 7.9 ps  TNS 0.0 ps  violating endpoints 0
     class          violating     TNS ps   worst paths: slack ps, startpoint -> endpoint
     inside a tile          0        0.0
                                               8.7  u_tile0/g_port[0].u_port.g_leaf[2].u_leaf.store[54]$_DFF_P_/QN -> u_tile0/g_port[0].u_port.g_leaf[1].u_leaf.store[9]$_DFF_P_/SI
                                               8.7  u_tile4/g_port[0].u_port.g_leaf[2].u_leaf.store[54]$_DFF_P_/QN -> u_tile4/g_port[0].u_port.g_leaf[1].u_leaf.store[9]$_DFF_P_/SI
                                               8.7  u_tile2/g_port[0].u_port.g_leaf[2].u_leaf.store[54]$_DFF_P_/QN -> u_tile2/g_port[0].u_port.g_leaf[1].u_leaf.store[9]$_DFF_P_/SI
     top to tile            0        0.0
                                              18.5  pe_write_ready[56] -> u_tile7/g_port[0].u_port.write_valid$_SDFF_PP0_/D
                                              18.8  pe_write_ready[8] -> u_tile1/g_port[0].u_port.write_valid$_SDFF_PP0_/D
                                              18.8  pe_write_ready[7] -> u_tile0/g_port[7].u_port.write_data[3]$_DFFE_PP_/D
     tile to top            0        0.0
                                              40.6  u_tile2/g_port[6].u_port.write_data[29]$_DFFE_PP_/QN -> pe_write_data[1437]
                                              40.7  u_tile2/g_port[6].u_port.write_data[19]$_DFFE_PP_/QN -> pe_write_data[1427]
                                              41.1  u_tile2/g_port[3].u_port.write_data[5]$_DFFE_PP_/QN -> pe_write_data[1221]
     top only               0        0.0
                                               7.9  cm_rsp_data[271] -> u_skid.second_data[271]$_DFFE_PP_/D
                                               8.6  cm_rsp_data[281] -> u_skid.second_data[281]$_DFFE_PP_/D
                                               9.6  cm_rsp_data[427] -> u_skid.second_data[427]$_DFFE_PP_/D
   
   PE PORTS (worst slack in ps by tile)
                 in setup    in hold  out setup   out hold
     u_tile0        -29.7       39.2       42.1      128.5
     u_tile1        -28.9       39.0       41.4      121.6
     u_tile2        -19.8       41.1       20.1      129.7
     u_tile3        -31.9       48.3       28.0      133.5
     u_tile4        -29.8       39.3       42.2      132.1
     u_tile5        -29.6       39.5       42.3      124.6
     u_tile6        -19.8       40.9       18.9      145.2
     u_tile7        -31.8       41.5       29.2      133.3
   
   TILE PINS (worst slack in ps over the eight tiles)
     link in           setup     22.7   hold    178.6
         setup u_transmitter0.link_data[26]$_DFFE_PP_/QN -> u_tile0/u_ingress.in_data[26]$_DFF_P_/D
         hold  u_station6.out_data[35]$_DFFE_PP_/QN -> u_tile6/u_ingress.in_data[35]$_DFF_P_/D
     commit, abort in  setup     30.0   hold    262.8
         setup u_commit.abort$_SDFF_PP0_/QN -> u_tile0/abort_q$_SDFF_PP0_/D
         hold  u_commit.commit$_SDFF_PP0_/QN -> u_tile6/commit_q$_SDFF_PP0_/D
     reset in          setup     72.0   hold    243.9
         setup u_reset.tile_rst_n[4]$_DFF_P_/QN -> u_tile4/reset_n$_DFF_P_/D
         hold  u_reset.tile_rst_n[5]$_DFF_P_/QN -> u_tile5/reset_n$_DFF_P_/D
     PE ready in       setup    -31.9   hold     39.0
         setup pe_write_ready[25] -> u_tile3/g_port[1].u_port.read_pointer$_SDFFE_PP0P_/D
         hold  pe_write_ready[8] -> u_tile1/g_port[0].u_port.write_valid$_SDFF_PP0_/D
     scan in           setup     67.4   hold     77.0
         setup scan_in[224] -> u_tile7/g_lane[1].u_lane.credits[12]$_SDFFE_PP1P_/SI
         hold  scan_in[57] -> u_tile1/g_port[0].u_port.g_leaf[2].u_leaf.store[125]$_DFF_P_/SI
     credit, done out  setup     92.8   hold    141.3
         setup u_tile0/u_ingress.link_credit$_SDFF_PP0_/QN -> u_transmitter0.has_data_credit$_DFF_P_/D
         hold  u_tile7/u_ingress.link_credit$_SDFF_PP0_/QN -> u_station7_north.credit$_DFF_P_/D
     PE out            setup     18.9   hold    121.6
         setup u_tile6/g_port[2].u_port.write_data[35]$_DFFE_PP_/QN -> pe_write_data[3235]
         hold  u_tile1/g_port[6].u_port.write_data[34]$_DFFE_PP_/QN -> pe_write_data[930]
     scan out          setup     47.9   hold    121.8
         setup u_tile2/g_port[0].u_port.g_leaf[2].u_leaf.store[140]$_DFF_P_/QN -> scan_out[76]
         hold  u_tile5/g_port[0].u_port.write_slot[2]$_DFFE_PP_/QN -> scan_out[187]
   
