Closing the 1.6 GHz grade
=========================

The layout runs that closed both levels at 625 ps for release 1.5 (specification, Speed grades), in order, each on the commit named.
Slack is sign-off's, from ``signoff run CONFIGURATION --only slack,electrical`` on the run's layout, at SS for setup and FF for hold, unless a row says the flow's own.
Every layout ran at 4 threads. The first step of the plan (the flow at 625 ps with SLVT by path slack, and the tile budgets derived again) closed both levels, so the second and third steps were not needed.

.. list-table::
   :header-rows: 1
   :widths: 10 14 40 36

   * - Run
     - Commit
     - Change
     - Result
   * - tile-a1
     - ``57878aa`` without its hold margin for the routed tile
     - Synthesis and the flow at 625 ps; SLVT by path slack, cell by cell with a hold check, after the tree's repair and on the routed tile.
     - Flow: +14.7 ps setup, +1.5 ps hold after routing, 34 SLVT cells at the tree. Sign-off at 1.6 GHz: setup +27.5 ps, hold -3.0 ps at FF on ``link_data[25]`` (3 endpoints), since the routed tile's ECO stopped at 0 ps of hold.
   * - tile-a2
     - ``57878aa``
     - The routed tile repairs hold to 8 ps.
     - Sign-off at 1.6 GHz: setup +20.1 ps, hold +3.3 ps. Utilization 66.10%, over the 66% band, from 1,568 nets of hold repair; the view's minimum period 599.3 ps.
   * - top-a1
     - ``57878aa``
     - The top at 625 ps with the same cell-by-cell SLVT step after the tree's repair.
     - Stopped in the SLVT step after about 20 minutes of one core: 1,688 ends missed by up to 42.4 ps after repair, and every swap waited for a timing update.
   * - top-a3
     - ``7e5ae2a``, with tile-a2
     - SLVT before routing from the timing repair's threshold-voltage moves alone, ahead of hold repair; the cell-by-cell swap only on the routed database, checked by the cell's own hold.
     - At the tree: setup -32.2 to -22.9 ps, 1,773 cells SLVT (5.4%). Flow after routing: +5.5 ps setup, +1.9 ps hold. Sign-off at 1.6 GHz: setup +9.6 ps, hold -2.1 ps in ``shift`` at FF on ``cm_rsp_data`` into the skid (2 endpoints). Flat timing at 1.6 GHz: +8.6 ps setup, +2.1 ps hold in ``func``, +0.2 ps in ``shift``.
   * - tile-a3
     - ``9dd371b``
     - The speed grade review's budgets: the link, commit and abort minimum at +15 ps in ``func`` and ``shift``, and ``pe_write_ready`` at 310 ps.
     - Sign-off at 1.6 GHz: setup +16.5 ps, hold +7.2 ps. Utilization 65.22%, the view's minimum period 599.7 ps (``make check-tile-view``). The floorplan check found one chain open at a ``CKINVDCx20`` that repair had put on a scan flop's fan-out, and walks through clock inverters since ``d28d573``: the chain is whole, 374 flops.
   * - top-a4
     - ``95edb1a``, with tile-a3
     - Each ECO round of the routed top moves cells to SLVT before its repairs, and a fourth round is allowed.
     - At the tree: setup -47.1 to -1.4 ps, 1,682 cells SLVT (5.1%). Flow after routing: +12.4 ps setup, +4.2 ps hold, 4.61% SLVT. Sign-off: setup +12.2 ps at 1.6 GHz and +53.9 ps at 1.5 GHz, hold +1.3 ps at both. Flat timing: all eight sessions pass, ``func`` at 1.6 GHz +12.1 ps setup and +5.9 ps hold, at 1.5 GHz +53.7 ps, ``shift`` and capture +2.0 ps of hold at FF.

Release 1.5's make signoff
--------------------------

``make signoff`` from a clean clone of ``b25334b`` rebuilt both levels with final DEFs equal to those of tile-a3 and top-a4 (the same sums), and gave SIGNOFF PASS for all four configurations (``runs/make_signoff.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5 GHz
     - 1.6 GHz
   * - setup, tile / top (sign-off)
     - +58.2 / +53.9 ps
     - +16.5 / +12.2 ps
   * - hold, tile / top (sign-off, both modes)
     - +7.2 / +1.3 ps
     - +7.2 / +1.3 ps
   * - flat timing, setup in ``func`` at SS
     - +53.7 ps
     - +12.1 ps
   * - flat timing, hold at FF
     - +5.9 ps in ``func``, +2.0 ps in ``shift`` and capture
     - the same sessions
   * - SLVT share (``make check-layout``)
     - tile 0.04% (11 cells), top 4.61% (1,901 of 41,252), cluster 0.74%
     - the same layouts
   * - power at TT in the peak window, tile / cluster
     - 23.60 / 222.0 mW
     - 25.19 / 236.9 mW
   * - sign-off's drop, tile / top
     - 0.32% / 1.06%
     - 0.34% / 1.13%
   * - per-instance drop at 1.25 times peak (``make ir-report``)
     - judged at 1.6 GHz
     - 2.273% at most (``u_tile4``, VDD)
   * - tile view's minimum period
     - 599.7 ps (limit 615 ps)
     - the same view

No run of the closure failed sign-off on a check other than slack. The runs that failed or stopped are tile-a1 (hold -3.0 ps), tile-a2 (utilization 66.10%, over the band), top-a1 (stopped in the SLVT step) and top-a3 (hold -2.1 ps).

Classes after the closure
-------------------------

The classes of the plan on top-a4 with tile-a3, from ``scripts/path_classes.py`` on the sign-off runs at 1.6 GHz (the plan's table gives the same classes on release 1.4's layouts). Hold rows with 20 ps or more are left out.

Tile (tile-a3)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Class
     - Worst slack (ps)
     - Missing endpoints
     - Worst path
   * - setup SS
     - PE ready into the write slot
     - 16.5
     - 0 of 608
     - ``pe_write_ready[0]`` to ``g_port[0].u_port.write_data[46]$_DFFE_PP_/D``
   * - setup SS
     - ingress and dispatch
     - 29.2
     - 0 of 5154
     - ``u_ingress.read_select[1]$_SDFFE_PP0P_/QN`` to ``u_dispatch.lane_base[0]$_SDFFE_PP0P_/D``
   * - setup SS
     - lane credits and head select
     - 31.3
     - 0 of 3980
     - ``g_lane[2].u_lane.credits[6]$_SDFFE_PP1P_/QN`` to ``g_lane[2].u_lane.credits[0]$_SDFFE_PP1P_/D``
   * - setup SS
     - reset input
     - 46.1
     - 0 of 1
     - ``rst_n`` to ``reset_n$_DFF_P_/D``
   * - setup SS
     - outputs to the spine
     - 50.5
     - 0 of 7
     - ``done_q$_SDFF_PP0_/QN`` to ``done``
   * - setup SS
     - PE port queues and leaves
     - 54.8
     - 0 of 13907
     - ``g_port[3].u_port.g_leaf[0].u_leaf.occupied[0]$_SDFFE_PP0P_/QN`` to ``g_port[3].u_port.queue_word1[39]$_DFF_P_/D``
   * - setup SS
     - outputs to the PEs
     - 67.7
     - 0 of 592
     - ``g_port[5].u_port.write_valid$_SDFF_PP0_/QN`` to ``pe_write_valid[5]``
   * - setup SS
     - link, commit and abort inputs
     - 75.0
     - 0 of 133
     - ``link_data[6]`` to ``u_ingress.in_data[6]$_DFF_P_/D``
   * - setup SS
     - other in the tile
     - 134.7
     - 0 of 156
     - ``reset_n$_DFF_P_/QN`` to ``g_lane[0].u_lane.write_select[1]$_SDFFE_PP0P_/D``
   * - setup SS
     - scan inputs
     - 138.8
     - 0 of 32
     - ``scan_in[21]`` to ``g_port[0].u_port.write_data[17]$_DFFE_PP_/SI``
   * - setup SS
     - scan outputs
     - 177.1
     - 0 of 32
     - ``g_lane[0].u_lane.mid_word[115]$_DFF_P_/QN`` to ``scan_out[2]``
   * - hold FF
     - PE port queues and leaves
     - 7.2
     - 0 of 13934
     - ``g_port[4].u_port.g_leaf[2].u_leaf.store[52]$_DFF_P_/QN`` to ``g_port[4].u_port.g_leaf[1].u_leaf.store[172]$_DFF_P_/SI``
   * - hold FF
     - ingress and dispatch
     - 7.3
     - 0 of 5144
     - ``u_ingress.store[114]$_DFF_P_/QN`` to ``u_ingress.store[531]$_DFF_P_/SI``
   * - hold FF
     - other in the tile
     - 7.8
     - 0 of 137
     - ``g_port[4].u_port.g_leaf[1].u_leaf.store[25]$_DFF_P_/QN`` to ``spare_g16_SDFHx1_1/SI``
   * - hold FF
     - lane credits and head select
     - 7.9
     - 0 of 4009
     - ``g_lane[2].u_lane.root_context[7]$_DFF_P_/QN`` to ``g_lane[2].u_lane.credits[11]$_SDFFE_PP1P_/SI``
   * - hold FF
     - link, commit and abort inputs
     - 9.6
     - 0 of 133
     - ``link_data[15]`` to ``u_ingress.in_data[15]$_DFF_P_/D``
   * - hold FF
     - scan inputs
     - 9.7
     - 0 of 32
     - ``scan_in[30]`` to ``g_port[0].u_port.write_data[54]$_DFFE_PP_/SI``
   * - hold FF
     - PE ready into the write slot
     - 11.0
     - 0 of 581
     - ``pe_write_ready[4]`` to ``g_port[4].u_port.write_valid$_SDFF_PP0_/D``
   * - hold FF
     - reset input
     - 19.4
     - 0 of 1
     - ``rst_n`` to ``reset_n$_DFF_P_/D``

Top (top-a4)
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Class
     - Worst slack (ps)
     - Missing endpoints
     - Worst path
   * - setup SS
     - memory data into the skid buffer
     - 12.2
     - 0 of 1024
     - ``cm_rsp_data[321]`` to ``u_skid.head_data[321]$_DFFE_PP_/D``
   * - setup SS
     - PE ready into the tiles
     - 19.1
     - 0 of 64
     - ``pe_write_ready[52]`` to ``u_tile6/pe_write_ready[4]``
   * - setup SS
     - memory handshakes into the reader
     - 20.4
     - 0 of 76
     - ``cm_rsp_valid`` to ``u_reader.head_remaining[0]$_DFFE_PP_/D``
   * - setup SS
     - skid buffer to the transmitters
     - 27.4
     - 0 of 1194
     - ``u_skid.head_data[130]$_DFFE_PP_/QN`` to ``u_transmitter5.has_credit$_DFF_P_/D``
   * - setup SS
     - load timer and events
     - 36.1
     - 0 of 146
     - ``u_load_timer.age[3][1]$_DFFE_PP_/QN`` to ``u_load_timer.age[3][13]$_DFFE_PP_/D``
   * - setup SS
     - parser, CRC and held beat
     - 38.3
     - 0 of 2871
     - ``u_crc.state[12]$_DFFE_PP_/QN`` to ``u_transmitter5.link_data[0]$_DFFE_PP_/D``
   * - setup SS
     - register block on axi_clk
     - 39.4
     - 0 of 710
     - ``u_registers.entry1[7]$_DFFE_PP_/QN`` to ``u_reader.request_tokens[9]$_DFFE_PP_/D``
   * - setup SS
     - skid buffer
     - 47.2
     - 0 of 761
     - ``u_skid.head_data[130]$_DFFE_PP_/QN`` to ``u_skid.head_age[7]$_DFFE_PP_/D``
   * - setup SS
     - reader
     - 55.6
     - 0 of 137
     - ``u_reader.queue_read_pointer[0]$_SDFFE_PP0P_/QN`` to ``u_reader.request_address[0]$_DFFE_PP_/D``
   * - setup SS
     - outputs to memory and PEs
     - 63.7
     - 0 of 5050
     - ``u_reader.request_address[5]$_DFFE_PP_/QN`` to ``cm_req_addr[11]``
   * - setup SS
     - tile pins (links, done, credit)
     - 69.2
     - 0 of 1088
     - ``u_transmitter4.link_data[4]$_DFFE_PP_/QN`` to ``u_tile4/link_data[4]``
   * - setup SS
     - scan inputs
     - 73.7
     - 0 of 270
     - ``scan_in[66]`` to ``u_tile2/scan_in[2]``
   * - setup SS
     - commit loop and stations
     - 81.9
     - 0 of 2162
     - ``u_commit.abort$_SDFF_PP0_/QN`` to ``u_core_events.decision_record[6]$_DFFE_PP_/D``
   * - setup SS
     - AXI4-Lite ports
     - 95.0
     - 0 of 98
     - ``s_axi_arvalid`` to ``u_registers.read_address[9]$_DFFE_PP_/D``
   * - setup SS
     - other at the top
     - 120.4
     - 0 of 207
     - ``spare_g45_SDFHx1_0/QN`` to ``u_skid.second_data[240]$_DFFE_PP_/SI``
   * - setup SS
     - transmitters
     - 202.9
     - 0 of 841
     - ``spare_g37_SDFHx1_0/QN`` to ``u_transmitter3.link_data[64]$_DFFE_PP_/SI``
   * - setup SS
     - resets and clocking
     - 211.0
     - 0 of 44
     - ``u_reset.u_axi_sync.stage2$_DFF_P_/QN`` to ``u_reset.axi_running$_DFF_P_/D``
   * - hold FF
     - memory handshakes into the reader
     - 5.2
     - 0 of 76
     - ``cm_rsp_valid`` to ``u_reader.head_tokens[13]$_DFFE_PP_/D``
   * - hold FF
     - memory data into the skid buffer
     - 5.4
     - 0 of 1024
     - ``cm_rsp_data[80]`` to ``u_skid.second_data[80]$_DFFE_PP_/D``
   * - hold FF
     - transmitters
     - 10.1
     - 0 of 1279
     - ``u_transmitter6.link_data[20]$_DFFE_PP_/QN`` to ``u_transmitter5.link_data[37]$_DFFE_PP_/SI``
   * - hold FF
     - other at the top
     - 10.2
     - 0 of 214
     - ``spare_g47_SDFHx1_0/QN`` to ``spare_g47_SDFHx1_1/SI``
   * - hold FF
     - commit loop and stations
     - 10.7
     - 0 of 2144
     - ``u_station3_north.out_data[72]$_DFFE_PP_/QN`` to ``u_station3_north.out_data[96]$_DFFE_PP_/SI``
   * - hold FF
     - parser, CRC and held beat
     - 12.8
     - 0 of 3458
     - ``u_parser.held_data[72]$_DFFE_PP_/QN`` to ``u_crc.terms[194]$_DFF_P_/SI``
   * - hold FF
     - skid buffer
     - 12.8
     - 0 of 754
     - ``u_skid.second_data[35]$_DFFE_PP_/QN`` to ``u_skid.second_data[42]$_DFFE_PP_/SI``
   * - hold FF
     - register block on axi_clk
     - 14.2
     - 0 of 735
     - ``u_registers.entry1[33]$_DFFE_PP_/QN`` to ``u_registers.entry1[0]$_DFFE_PP_/SI``
   * - hold FF
     - AXI4-Lite ports
     - 15.0
     - 0 of 98
     - ``s_axi_wdata[9]`` to ``u_registers.write_data[9]$_DFFE_PP_/D``
   * - hold FF
     - load timer and events
     - 16.1
     - 0 of 223
     - ``u_load_timer.age[0][13]$_DFFE_PP_/QN`` to ``u_core_events.decision_record[10]$_DFFE_PP_/SI``
   * - hold FF
     - skid buffer to the transmitters
     - 16.5
     - 0 of 112
     - ``u_skid.second_data[280]$_DFFE_PP_/QN`` to ``u_transmitter0.link_data[99]$_DFFE_PP_/SI``
   * - hold FF
     - PE ready into the tiles
     - 16.7
     - 0 of 64
     - ``pe_write_ready[47]`` to ``u_tile5/pe_write_ready[7]``
   * - hold FF
     - reader
     - 16.7
     - 0 of 112
     - ``u_reader.tail_beats[9]$_DFFE_PP_/QN`` to ``u_reader.head_remaining[15]$_DFFE_PP_/SI``
   * - hold FF
     - resets and clocking
     - 18.7
     - 0 of 40
     - ``spare_g22_SDFHx1_1/QN`` to ``u_reset.tile_rst_n[0]$_DFF_P_/SI``
