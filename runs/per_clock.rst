Worst slack by clock
====================

Release 1.0
-----------

The figures below come from the sign-off run of the release 1.0 build of
commit 115b9fc, the first of the two runs of ``make release`` in the Release
1.0 run record (``signoff run -j 8 signoff/tpp.toml --record``). Its folder is
``/var/cache/tpp-release/signoff/tpp``. The tables are printed by::

    python3 scripts/clock_slacks.py --rst /var/cache/tpp-release/signoff/tpp

which reads ``setup.rpt``, ``hold.rpt`` and ``sta.tsv`` of both modes at the
slow and the fast corner, and ``report.json``. No timing was run again.

A path counts under its capture clock. The reports put every path in one
group: a group for each capture clock (paths within that clock, the
clock-gating checks of the elastic-buffer entry gates and the port paths
timed against the clock), the group ``path delay`` of paths bounded by a
maximum delay, and the group ``asynchronous`` of recovery and removal checks.
The first two tables give the worst path of each clock group. The reports
list only the five worst paths of a group, so the crossings and the reset
checks are taken by capture clock from the slack list in ``sta.tsv``. A row
of that list is a crossing when its start and end match one of the
``set_max_delay`` commands that the list repeats, and its clock is that of
the endpoint register. The script stops when the worst of these differs from
the worst that the report gives for the group, or when the worst setup and
hold of a mode and corner differ from the run's summary in ``report.json``.
All of these agreed for this run. On a copy of the folder without the
fast corner's ``hold.rpt`` it stopped with::

    FAIL: /tmp/bad_run/timing/func/fast_1p32V_m40C/hold.rpt is missing

and on one whose ``shift`` setup report had lost the ``hclk`` group with
``FAIL: ... setup.rpt: no path group for clock hclk``.

.. The tables up to "Reading the tables" are printed by scripts/clock_slacks.py.

.. list-table:: Own path group of each clock, ``func``
   :header-rows: 1

   * - Capture clock
     - Check
     - slow_1p08V_125C (ns)
     - Endpoint
     - fast_1p32V_m40C (ns)
     - Endpoint
   * - ``clk_core``
     - setup
     - +0.880
     - ``u_cal2.data[2]$_DFF_P_/D``
     - +3.473
     - ``out0_data[5]`` (output setup)
   * - ``clk_core``
     - hold
     - +0.222
     - ``u_transpose.u_bank0.u_sram/A_DIN[38]``
     - +0.052
     - ``u_transpose.u_bank1.u_sram/A_DIN[57]``
   * - ``rx_clk0``
     - setup
     - +1.629
     - ``u_buf0.g_entry[29].u_gate.u_cell/GATE`` (clock gating setup)
     - +3.118
     - ``u_rx0.data_word[15]$_DFF_PP0_/D``
   * - ``rx_clk0``
     - hold
     - +0.302
     - ``u_rx0.data_word[2]$_DFF_PP0_/D``
     - +0.099
     - ``u_rx0.data_word[1]$_DFF_PP0_/SCD``
   * - ``rx_clk1``
     - setup
     - +1.216
     - ``u_buf1.g_entry[26].u_gate.u_cell/GATE`` (clock gating setup)
     - +3.122
     - ``u_rx1.data_word[7]$_DFF_PP0_/D``
   * - ``rx_clk1``
     - hold
     - +0.318
     - ``u_rx1.data_word[2]$_DFF_PP0_/D``
     - +0.125
     - ``u_buf1.g_entry[30].word[4]$_DFF_P_/SCD``
   * - ``rx_clk2``
     - setup
     - +1.785
     - ``u_buf2.g_entry[27].u_gate.u_cell/GATE`` (clock gating setup)
     - +3.153
     - ``u_rx2.data_word[14]$_DFF_PP0_/D``
   * - ``rx_clk2``
     - hold
     - +0.229
     - ``u_rx2.data_word[13]$_DFF_PP0_/D``
     - +0.108
     - ``u_buf2.g_entry[29].word[23]$_DFF_P_/SCD``
   * - ``rx_clk3``
     - setup
     - +1.880
     - ``u_buf3.g_entry[12].u_gate.u_cell/GATE`` (clock gating setup)
     - +3.159
     - ``u_rx3.data_word[8]$_DFF_PP0_/D``
   * - ``rx_clk3``
     - hold
     - +0.237
     - ``u_rx3.data_word[11]$_DFF_PP0_/D``
     - +0.112
     - ``u_rx3.data_word[11]$_DFF_PP0_/SCD``
   * - ``hclk``
     - setup
     - +8.516
     - ``u_ahb.bridge_addr[12]$_DFFE_PN0P_/D``
     - +10.309
     - ``u_ahb.bridge_addr[12]$_DFFE_PN0P_/D``
   * - ``hclk``
     - hold
     - +0.371
     - ``u_bridge.held_wdata[26]$_DFFE_PP_/D``
     - +0.114
     - ``u_bridge.held_wdata[26]$_DFFE_PP_/D``

.. list-table:: Own path group of each clock, ``shift``
   :header-rows: 1

   * - Capture clock
     - Check
     - slow_1p08V_125C (ns)
     - Endpoint
     - fast_1p32V_m40C (ns)
     - Endpoint
   * - ``clk_core``
     - setup
     - +28.893
     - ``u_adder1.tower[0]$_DFF_P_/SCD``
     - +30.113
     - ``u_adder1.tower[0]$_DFF_P_/SCD``
   * - ``clk_core``
     - hold
     - +0.222
     - ``u_transpose.u_bank0.u_sram/A_DIN[38]``
     - +0.052
     - ``u_transpose.u_bank1.u_sram/A_DIN[57]``
   * - ``rx_clk0``
     - setup
     - +29.930
     - ``u_buf0.g_entry[7].word[5]$_DFF_P_/SCD``
     - +30.484
     - ``u_buf0.g_entry[7].word[5]$_DFF_P_/SCD``
   * - ``rx_clk0``
     - hold
     - +0.329
     - ``u_buf0.g_entry[13].word[11]$_DFF_P_/SCD``
     - +0.099
     - ``u_rx0.data_word[1]$_DFF_PP0_/SCD``
   * - ``rx_clk1``
     - setup
     - +29.314
     - ``u_buf1.g_entry[25].word[18]$_DFF_P_/SCD``
     - +30.280
     - ``u_buf1.g_entry[25].word[18]$_DFF_P_/SCD``
   * - ``rx_clk1``
     - hold
     - +0.379
     - ``u_buf1.g_entry[30].word[4]$_DFF_P_/SCD``
     - +0.125
     - ``u_buf1.g_entry[30].word[4]$_DFF_P_/SCD``
   * - ``rx_clk2``
     - setup
     - +29.470
     - ``u_buf2.g_entry[26].word[25]$_DFF_P_/SCD``
     - +30.319
     - ``u_buf2.g_entry[26].word[25]$_DFF_P_/SCD``
   * - ``rx_clk2``
     - hold
     - +0.348
     - ``u_buf2.g_entry[3].word[33]$_DFF_P_/SCD``
     - +0.108
     - ``u_buf2.g_entry[29].word[23]$_DFF_P_/SCD``
   * - ``rx_clk3``
     - setup
     - +29.305
     - ``u_buf3.g_entry[31].word[31]$_DFF_P_/SCD``
     - +30.268
     - ``u_buf3.g_entry[31].word[31]$_DFF_P_/SCD``
   * - ``rx_clk3``
     - hold
     - +0.368
     - ``u_buf3.g_entry[10].word[17]$_DFF_P_/SCD``
     - +0.112
     - ``u_rx3.data_word[11]$_DFF_PP0_/SCD``
   * - ``hclk``
     - setup
     - +27.916
     - ``u_ahb.bridge_addr[12]$_DFFE_PN0P_/D``
     - +29.709
     - ``u_ahb.bridge_addr[12]$_DFFE_PN0P_/D``
   * - ``hclk``
     - hold
     - +0.371
     - ``u_bridge.held_wdata[26]$_DFFE_PP_/D``
     - +0.114
     - ``u_bridge.held_wdata[26]$_DFFE_PP_/D``

.. list-table:: Crossings bounded by a maximum delay, by capture clock
   :header-rows: 1

   * - Capture clock
     - ``func`` slow (ns)
     - ``func`` fast (ns)
     - ``shift`` slow (ns)
     - ``shift`` fast (ns)
     - Worst in ``func``
     - Worst in ``shift``
   * - ``clk_core``
     - +1.606
     - +2.687
     - +1.019
     - +2.687
     - ``u_reader1.frame_good$_DFFE_PP0P_/D`` from ``u_buf1.g_entry[13].word[32]$_DFF_P_/Q`` (setup)
     - ``u_reader1.frame_good$_DFFE_PP0P_/RESET_B`` from ``rst_core_n`` (recovery)
   * - ``rx_clk0``
     - +2.091
     - +2.654
     - +2.091
     - +2.654
     - ``u_buf0.u_read_sync.stage1[5]$_DFF_PP0_/D`` from ``u_reader0.rd_gray[5]$_DFFE_PP0P_/Q`` (setup)
     - ``u_buf0.u_read_sync.stage1[5]$_DFF_PP0_/D`` from ``u_reader0.rd_gray[5]$_DFFE_PP0P_/Q`` (setup)
   * - ``rx_clk1``
     - +2.224
     - +2.696
     - +2.224
     - +2.696
     - ``u_buf1.u_read_sync.stage1[3]$_DFF_PP0_/D`` from ``u_reader1.rd_gray[3]$_DFFE_PP0P_/Q`` (setup)
     - ``u_buf1.u_read_sync.stage1[3]$_DFF_PP0_/D`` from ``u_reader1.rd_gray[3]$_DFFE_PP0P_/Q`` (setup)
   * - ``rx_clk2``
     - +2.228
     - +2.697
     - +2.228
     - +2.697
     - ``u_buf2.u_read_sync.stage1[3]$_DFF_PP0_/D`` from ``u_reader2.rd_gray[3]$_DFFE_PP0P_/Q`` (setup)
     - ``u_buf2.u_read_sync.stage1[3]$_DFF_PP0_/D`` from ``u_reader2.rd_gray[3]$_DFFE_PP0P_/Q`` (setup)
   * - ``rx_clk3``
     - +2.172
     - +2.677
     - +1.819
     - +2.677
     - ``u_buf3.u_read_sync.stage1[0]$_DFF_PP0_/D`` from ``u_reader3.rd_gray[0]$_DFFE_PP0P_/Q`` (setup)
     - ``u_buf3.u_read_sync.stage2[0]$_DFF_PP0_/RESET_B`` from ``rst_core_n`` (recovery)
   * - ``hclk``
     - +3.741
     - +5.100
     - +0.871
     - +3.884
     - ``u_ahb.ahb_hrdata[16]$_DFF_PN0_/D`` from ``u_bridge.ack_error$_DFFE_PP0P_/Q`` (setup)
     - ``u_bridge.held_wdata[4]$_DFFE_PP_/D`` from ``rst_core_n`` (setup)

.. list-table:: Recovery outside the crossings, by capture clock
   :header-rows: 1

   * - Capture clock
     - ``func`` slow (ns)
     - ``func`` fast (ns)
     - ``shift`` slow (ns)
     - ``shift`` fast (ns)
     - Worst in ``func``
     - Worst in ``shift``
   * - ``clk_core``
     - +3.438
     - +6.240
     - none
     - none
     - ``u_reader1.frame_good$_DFFE_PP0P_/RESET_B`` from ``u_rst_rdr1.stage2$_DFF_PN0_/Q``
     - 
   * - ``rx_clk0``
     - +3.391
     - +4.985
     - none
     - none
     - ``u_rx0.data_word[4]$_DFF_PP0_/RESET_B`` from ``u_rst_rx0.stage2$_DFF_PN0_/Q``
     - 
   * - ``rx_clk1``
     - +4.160
     - +5.310
     - none
     - none
     - ``u_buf1.write_count[2]$_DFFE_PP0P_/RESET_B`` from ``u_rst_rx1.stage2$_DFF_PN0_/Q``
     - 
   * - ``rx_clk2``
     - +3.479
     - +5.061
     - none
     - none
     - ``u_rx2.data_word[0]$_DFF_PP0_/RESET_B`` from ``u_rst_rx2.stage2$_DFF_PN0_/Q``
     - 
   * - ``rx_clk3``
     - +3.343
     - +4.992
     - none
     - none
     - ``u_buf3.u_read_sync.stage2[0]$_DFF_PP0_/RESET_B`` from ``u_rst_rx3.stage2$_DFF_PN0_/Q``
     - 
   * - ``hclk``
     - +6.122
     - +9.330
     - +25.522
     - +28.730
     - ``u_ahb.ahb_hrdata[24]$_DFF_PN0_/RESET_B`` from ``hresetn``
     - ``u_ahb.ahb_hrdata[24]$_DFF_PN0_/RESET_B`` from ``hresetn``

.. list-table:: Removal, by capture clock
   :header-rows: 1

   * - Capture clock
     - ``func`` slow (ns)
     - ``func`` fast (ns)
     - ``shift`` slow (ns)
     - ``shift`` fast (ns)
     - Worst in ``func``
     - Worst in ``shift``
   * - ``clk_core``
     - +0.853
     - +0.302
     - none
     - none
     - ``u_reader1.read_count[5]$_DFFE_PP0P_/RESET_B`` from ``u_rst_rdr1.stage2$_DFF_PN0_/Q``
     - 
   * - ``rx_clk0``
     - +0.689
     - +0.244
     - none
     - none
     - ``u_buf0.u_read_sync.stage1[0]$_DFF_PP0_/RESET_B`` from ``u_rst_rx0.stage2$_DFF_PN0_/Q``
     - 
   * - ``rx_clk1``
     - +0.901
     - +0.323
     - none
     - none
     - ``u_rx1.last_position[1]$_DFF_PP0_/RESET_B`` from ``u_rst_rx1.stage2$_DFF_PN0_/Q``
     - 
   * - ``rx_clk2``
     - +0.675
     - +0.239
     - none
     - none
     - ``u_buf2.read_count[4]$_DFF_PP0_/RESET_B`` from ``u_rst_rx2.stage2$_DFF_PN0_/Q``
     - 
   * - ``rx_clk3``
     - +0.908
     - +0.326
     - none
     - none
     - ``u_buf3.u_read_sync.stage1[1]$_DFF_PP0_/RESET_B`` from ``u_rst_rx3.stage2$_DFF_PN0_/Q``
     - 
   * - ``hclk``
     - +1.414
     - +0.504
     - +1.414
     - +0.504
     - ``u_ahb.bridge_addr[7]$_DFFE_PN0P_/RESET_B`` from ``hresetn``
     - ``u_ahb.bridge_addr[7]$_DFFE_PN0P_/RESET_B`` from ``hresetn``

Reading the tables
~~~~~~~~~~~~~~~~~~

The core clock has the least setup slack of the block, +0.880 ns at the slow
corner, from ``A_DOUT[2]`` of calibration table 2 into its read-data
register. Hold is least at the fast corner, +0.052 ns from
``u_adder3.tower[9]`` into ``A_DIN[57]`` of transpose bank 1, in both modes.

Under each lane clock the worst setup check at the slow corner is the
clock-gating check at the ``GATE`` pin of an entry clock gate, +1.216 ns
(``rx_clk1``) to +1.880 ns (``rx_clk3``), driven from the write count or the
receiver's word position. The read-pointer Gray bits, +2.091 ns to +2.228 ns,
are the worst crossings into the lane clocks. A count over register pins
alone misses the clock gates and gives the Gray bits as the lane clocks'
worst figures. At the fast corner the lane clocks are worst on their input
ports.

Within ``hclk`` the worst setup path is the input ``ahb_hsel`` to
``u_ahb.bridge_addr[12]``, +8.516 ns. The worst path that ``hclk`` captures
is the crossing from ``u_bridge.ack_error`` to ``u_ahb.ahb_hrdata[16]``,
+3.741 ns against its 6.0 ns bound.

In ``shift`` every clock has 27.9 ns or more in its own group. The least
slack of the mode is on the 6.0 ns bound of the reset pins, which reach the
flops directly in ``test_mode``: +0.871 ns from ``rst_core_n`` to the data pin
of ``u_bridge.held_wdata[4]``, and +1.019 ns of recovery at
``u_reader1.frame_good``. The +0.871 ns that sign-off gives as the setup slack
of ``shift`` at the slow corner is this reset path, not a path of the scan
chains. For the same reason no recovery check of ``shift`` lies outside the
crossings except those from ``hresetn``, and the removal checks of the other
resets are removed with the hold checks of the crossings.

Not covered
~~~~~~~~~~~

- The typical corner is not tabulated. The script reads the slow and fast
  corners only.
- Crossings have no hold figure, because their hold checks are removed by
  the constraints.
- Pulse width, slew, capacitance and fanout are not part of these tables.

Release 1.1
-----------

The release 1.1 build of commit 76a4fb0 (``runs/release_1_1.rst``) signed off
both levels side by side. Its folders are ``/var/cache/tpp-rel12/signoff/tpp``
and ``/var/cache/tpp-rel12/signoff/tpp_eco1``, and the tables are printed by::

    python3 scripts/clock_slacks.py --rst /var/cache/tpp-rel12/signoff/tpp
    python3 scripts/clock_slacks.py --rst /var/cache/tpp-rel12/signoff/tpp_eco1

The release run of 02b771f (``/var/cache/tpp-rel13/signoff``) rebuilt both
layouts byte for byte, and the script prints the same tables for it, line for
line but for the folder name.

The script's checks against each run's summary passed on both. For ``tpp``,
the 1.0 database rebuilt unchanged, its output is identical line for line to
the tables of Release 1.0 above (compared with ``diff``), so they are not
repeated.

ECO 1 (``tpp_eco1``)
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Own path group of each clock, ``func``
   :header-rows: 1

   * - Capture clock
     - Check
     - slow_1p08V_125C (ns)
     - Endpoint
     - fast_1p32V_m40C (ns)
     - Endpoint
   * - ``clk_core``
     - setup
     - +0.416
     - ``u_regs.tower_mask[7]$_DFFE_PP0P_/D``
     - +3.473
     - ``out0_data[5]`` (output setup)
   * - ``clk_core``
     - hold
     - +0.282
     - ``u_transpose.u_bank0.u_sram/A_DIN[59]``
     - +0.060
     - ``u_cal3.u_ram.u_sram/A_DIN[20]``
   * - ``rx_clk0``
     - setup
     - +1.629
     - ``u_buf0.g_entry[29].u_gate.u_cell/GATE`` (clock gating setup)
     - +3.118
     - ``u_rx0.data_word[15]$_DFF_PP0_/D``
   * - ``rx_clk0``
     - hold
     - +0.302
     - ``u_rx0.data_word[2]$_DFF_PP0_/D``
     - +0.099
     - ``u_rx0.data_word[1]$_DFF_PP0_/SCD``
   * - ``rx_clk1``
     - setup
     - +1.216
     - ``u_buf1.g_entry[26].u_gate.u_cell/GATE`` (clock gating setup)
     - +3.122
     - ``u_rx1.data_word[7]$_DFF_PP0_/D``
   * - ``rx_clk1``
     - hold
     - +0.318
     - ``u_rx1.data_word[2]$_DFF_PP0_/D``
     - +0.125
     - ``u_buf1.g_entry[30].word[4]$_DFF_P_/SCD``
   * - ``rx_clk2``
     - setup
     - +1.785
     - ``u_buf2.g_entry[27].u_gate.u_cell/GATE`` (clock gating setup)
     - +3.153
     - ``u_rx2.data_word[14]$_DFF_PP0_/D``
   * - ``rx_clk2``
     - hold
     - +0.229
     - ``u_rx2.data_word[13]$_DFF_PP0_/D``
     - +0.108
     - ``u_buf2.g_entry[29].word[23]$_DFF_P_/SCD``
   * - ``rx_clk3``
     - setup
     - +1.880
     - ``u_buf3.g_entry[12].u_gate.u_cell/GATE`` (clock gating setup)
     - +3.159
     - ``u_rx3.data_word[8]$_DFF_PP0_/D``
   * - ``rx_clk3``
     - hold
     - +0.237
     - ``u_rx3.data_word[11]$_DFF_PP0_/D``
     - +0.112
     - ``u_rx3.data_word[11]$_DFF_PP0_/SCD``
   * - ``hclk``
     - setup
     - +8.520
     - ``u_ahb.bridge_addr[12]$_DFFE_PN0P_/D``
     - +10.310
     - ``u_ahb.bridge_addr[12]$_DFFE_PN0P_/D``
   * - ``hclk``
     - hold
     - +0.371
     - ``u_bridge.held_wdata[26]$_DFFE_PP_/D``
     - +0.114
     - ``u_bridge.held_wdata[26]$_DFFE_PP_/D``

.. list-table:: Own path group of each clock, ``shift``
   :header-rows: 1

   * - Capture clock
     - Check
     - slow_1p08V_125C (ns)
     - Endpoint
     - fast_1p32V_m40C (ns)
     - Endpoint
   * - ``clk_core``
     - setup
     - +28.883
     - ``u_adder1.tower[0]$_DFF_P_/SCD``
     - +30.109
     - ``u_adder1.tower[0]$_DFF_P_/SCD``
   * - ``clk_core``
     - hold
     - +0.282
     - ``u_transpose.u_bank0.u_sram/A_DIN[59]``
     - +0.060
     - ``u_cal3.u_ram.u_sram/A_DIN[20]``
   * - ``rx_clk0``
     - setup
     - +29.930
     - ``u_buf0.g_entry[7].word[5]$_DFF_P_/SCD``
     - +30.484
     - ``u_buf0.g_entry[7].word[5]$_DFF_P_/SCD``
   * - ``rx_clk0``
     - hold
     - +0.329
     - ``u_buf0.g_entry[13].word[11]$_DFF_P_/SCD``
     - +0.099
     - ``u_rx0.data_word[1]$_DFF_PP0_/SCD``
   * - ``rx_clk1``
     - setup
     - +29.314
     - ``u_buf1.g_entry[25].word[18]$_DFF_P_/SCD``
     - +30.280
     - ``u_buf1.g_entry[25].word[18]$_DFF_P_/SCD``
   * - ``rx_clk1``
     - hold
     - +0.379
     - ``u_buf1.g_entry[30].word[4]$_DFF_P_/SCD``
     - +0.125
     - ``u_buf1.g_entry[30].word[4]$_DFF_P_/SCD``
   * - ``rx_clk2``
     - setup
     - +29.470
     - ``u_buf2.g_entry[26].word[25]$_DFF_P_/SCD``
     - +30.319
     - ``u_buf2.g_entry[26].word[25]$_DFF_P_/SCD``
   * - ``rx_clk2``
     - hold
     - +0.348
     - ``u_buf2.g_entry[3].word[33]$_DFF_P_/SCD``
     - +0.108
     - ``u_buf2.g_entry[29].word[23]$_DFF_P_/SCD``
   * - ``rx_clk3``
     - setup
     - +29.305
     - ``u_buf3.g_entry[31].word[31]$_DFF_P_/SCD``
     - +30.268
     - ``u_buf3.g_entry[31].word[31]$_DFF_P_/SCD``
   * - ``rx_clk3``
     - hold
     - +0.368
     - ``u_buf3.g_entry[10].word[17]$_DFF_P_/SCD``
     - +0.112
     - ``u_rx3.data_word[11]$_DFF_PP0_/SCD``
   * - ``hclk``
     - setup
     - +27.920
     - ``u_ahb.bridge_addr[12]$_DFFE_PN0P_/D``
     - +29.710
     - ``u_ahb.bridge_addr[12]$_DFFE_PN0P_/D``
   * - ``hclk``
     - hold
     - +0.371
     - ``u_bridge.held_wdata[26]$_DFFE_PP_/D``
     - +0.114
     - ``u_bridge.held_wdata[26]$_DFFE_PP_/D``

.. list-table:: Crossings bounded by a maximum delay, by capture clock
   :header-rows: 1

   * - Capture clock
     - ``func`` slow (ns)
     - ``func`` fast (ns)
     - ``shift`` slow (ns)
     - ``shift`` fast (ns)
     - Worst in ``func``
     - Worst in ``shift``
   * - ``clk_core``
     - +1.601
     - +2.687
     - +0.974
     - +2.687
     - ``u_reader1.frame_good$_DFFE_PP0P_/D`` from ``u_buf1.g_entry[13].word[32]$_DFF_P_/Q`` (setup)
     - ``u_reader1.frame_good$_DFFE_PP0P_/RESET_B`` from ``rst_core_n`` (recovery)
   * - ``rx_clk0``
     - +2.091
     - +2.654
     - +2.091
     - +2.654
     - ``u_buf0.u_read_sync.stage1[5]$_DFF_PP0_/D`` from ``u_reader0.rd_gray[5]$_DFFE_PP0P_/Q`` (setup)
     - ``u_buf0.u_read_sync.stage1[5]$_DFF_PP0_/D`` from ``u_reader0.rd_gray[5]$_DFFE_PP0P_/Q`` (setup)
   * - ``rx_clk1``
     - +2.224
     - +2.696
     - +2.224
     - +2.696
     - ``u_buf1.u_read_sync.stage1[3]$_DFF_PP0_/D`` from ``u_reader1.rd_gray[3]$_DFFE_PP0P_/Q`` (setup)
     - ``u_buf1.u_read_sync.stage1[3]$_DFF_PP0_/D`` from ``u_reader1.rd_gray[3]$_DFFE_PP0P_/Q`` (setup)
   * - ``rx_clk2``
     - +2.228
     - +2.697
     - +2.228
     - +2.697
     - ``u_buf2.u_read_sync.stage1[3]$_DFF_PP0_/D`` from ``u_reader2.rd_gray[3]$_DFFE_PP0P_/Q`` (setup)
     - ``u_buf2.u_read_sync.stage1[3]$_DFF_PP0_/D`` from ``u_reader2.rd_gray[3]$_DFFE_PP0P_/Q`` (setup)
   * - ``rx_clk3``
     - +2.172
     - +2.677
     - +1.818
     - +2.677
     - ``u_buf3.u_read_sync.stage1[0]$_DFF_PP0_/D`` from ``u_reader3.rd_gray[0]$_DFFE_PP0P_/Q`` (setup)
     - ``u_buf3.u_read_sync.stage2[0]$_DFF_PP0_/RESET_B`` from ``rst_core_n`` (recovery)
   * - ``hclk``
     - +3.705
     - +5.099
     - +0.795
     - +3.862
     - ``u_ahb.ahb_hrdata[16]$_DFF_PN0_/D`` from ``u_bridge.ack_error$_DFFE_PP0P_/Q`` (setup)
     - ``u_bridge.held_wdata[4]$_DFFE_PP_/D`` from ``rst_core_n`` (setup)

.. list-table:: Recovery outside the crossings, by capture clock
   :header-rows: 1

   * - Capture clock
     - ``func`` slow (ns)
     - ``func`` fast (ns)
     - ``shift`` slow (ns)
     - ``shift`` fast (ns)
     - Worst in ``func``
     - Worst in ``shift``
   * - ``clk_core``
     - +3.397
     - +6.214
     - none
     - none
     - ``u_reader1.frame_good$_DFFE_PP0P_/RESET_B`` from ``u_rst_rdr1.stage2$_DFF_PN0_/Q``
     - 
   * - ``rx_clk0``
     - +3.391
     - +4.985
     - none
     - none
     - ``u_rx0.data_word[4]$_DFF_PP0_/RESET_B`` from ``u_rst_rx0.stage2$_DFF_PN0_/Q``
     - 
   * - ``rx_clk1``
     - +4.160
     - +5.310
     - none
     - none
     - ``u_buf1.write_count[2]$_DFFE_PP0P_/RESET_B`` from ``u_rst_rx1.stage2$_DFF_PN0_/Q``
     - 
   * - ``rx_clk2``
     - +3.479
     - +5.061
     - none
     - none
     - ``u_rx2.data_word[0]$_DFF_PP0_/RESET_B`` from ``u_rst_rx2.stage2$_DFF_PN0_/Q``
     - 
   * - ``rx_clk3``
     - +3.343
     - +4.992
     - none
     - none
     - ``u_buf3.u_read_sync.stage2[0]$_DFF_PP0_/RESET_B`` from ``u_rst_rx3.stage2$_DFF_PN0_/Q``
     - 
   * - ``hclk``
     - +6.116
     - +9.328
     - +25.516
     - +28.728
     - ``u_ahb.ahb_hrdata[24]$_DFF_PN0_/RESET_B`` from ``hresetn``
     - ``u_ahb.ahb_hrdata[24]$_DFF_PN0_/RESET_B`` from ``hresetn``

.. list-table:: Removal, by capture clock
   :header-rows: 1

   * - Capture clock
     - ``func`` slow (ns)
     - ``func`` fast (ns)
     - ``shift`` slow (ns)
     - ``shift`` fast (ns)
     - Worst in ``func``
     - Worst in ``shift``
   * - ``clk_core``
     - +0.851
     - +0.302
     - none
     - none
     - ``u_reader1.read_count[5]$_DFFE_PP0P_/RESET_B`` from ``u_rst_rdr1.stage2$_DFF_PN0_/Q``
     - 
   * - ``rx_clk0``
     - +0.689
     - +0.244
     - none
     - none
     - ``u_buf0.u_read_sync.stage1[0]$_DFF_PP0_/RESET_B`` from ``u_rst_rx0.stage2$_DFF_PN0_/Q``
     - 
   * - ``rx_clk1``
     - +0.901
     - +0.323
     - none
     - none
     - ``u_rx1.last_position[1]$_DFF_PP0_/RESET_B`` from ``u_rst_rx1.stage2$_DFF_PN0_/Q``
     - 
   * - ``rx_clk2``
     - +0.675
     - +0.239
     - none
     - none
     - ``u_buf2.read_count[4]$_DFF_PP0_/RESET_B`` from ``u_rst_rx2.stage2$_DFF_PN0_/Q``
     - 
   * - ``rx_clk3``
     - +0.908
     - +0.326
     - none
     - none
     - ``u_buf3.u_read_sync.stage1[1]$_DFF_PP0_/RESET_B`` from ``u_rst_rx3.stage2$_DFF_PN0_/Q``
     - 
   * - ``hclk``
     - +1.418
     - +0.505
     - +1.418
     - +0.505
     - ``u_ahb.bridge_addr[7]$_DFFE_PN0P_/RESET_B`` from ``hresetn``
     - ``u_ahb.bridge_addr[7]$_DFFE_PN0P_/RESET_B`` from ``hresetn``


What ECO 1 changes
~~~~~~~~~~~~~~~~~~

Only ``clk_core`` changes. Its worst setup at the slow corner is now +0.416 ns,
from ``u_bridge.core_addr[3]`` to the new ``u_regs.tower_mask[7]``: the host
write path into the mask register, whose flops stand beside their clock
siblings (``runs/eco1.rst``). The calibration read path of 1.0 keeps its
+0.880 ns. The worst hold at the fast corner is +0.060 ns, from
``u_bridge.core_wdata[20]`` into ``A_DIN[20]`` of calibration table 3, a path
that ECO 1 does not touch but whose clock arrival shifts with the new loads
on the leaves; the transpose inputs, +0.052 ns in 1.0, now have +0.0678 ns
(``make check-adder-fast``). The lane clocks keep their 1.0 figures, except
the reset recovery of ``rx_clk3`` in ``shift`` (1 ps). ``hclk`` and the
crossings and reset checks move by 0.045 ns at most, but for one: in
``shift`` the 6.0 ns bound from ``rst_core_n`` to ``u_bridge.held_wdata[4]``
has +0.795 ns, 0.076 ns less than in 1.0, and is the setup slack that
sign-off gives for ``shift`` at the slow corner. The new ``tower_mask``
flops hang on reset nets of the core reset, which may explain it; the path
was not traced.

Release 1.2
-----------

The tables below come from the whole sign-off run of the ``tpp_lp`` layout of
5c8a0cd, with the RTL of 733f0e2 (``make signoff SIGNOFF_FLAGS=--record``,
folder ``/var/cache/tpp-b28/signoff/tpp_lp``), printed by::

    python3 scripts/clock_slacks.py --rst build/signoff/tpp_lp

Its checks against the run's summary passed. Crossings that end at a clock
gate's enable have a row of their own: in ``shift`` the reset pins reach the
holding gate of each stream through a register's reset arc, under the 6.0 ns
bound of the reset pins. The least setup of the core clock, +1.009 ns at the
slow corner, is a calibration data register of ``u_cal2``. The least hold,
+0.069 ns at the fast corner, is the tower data into a transpose SRAM, which
the ECO stage holds to its margin of 0.08 ns (``lane_reader_clear.rst``).

.. list-table:: Own path group of each clock, ``func``
   :header-rows: 1

   * - Capture clock
     - Check
     - slow_1p08V_125C (ns)
     - Endpoint
     - fast_1p32V_m40C (ns)
     - Endpoint
   * - ``clk_core``
     - setup
     - +1.009
     - ``u_cal2.data[5]$_DFF_P_/D``
     - +3.464
     - ``out0_data[1]`` (output setup)
   * - ``clk_core``
     - hold
     - +0.242
     - ``u_cal2.u_ram.u_sram/A_DIN[4]``
     - +0.069
     - ``u_transpose.u_bank0.u_sram/A_DIN[60]``
   * - ``rx_clk0``
     - setup
     - +2.268
     - ``u_buf0.g_entry[3].word[33]$_DFF_P_/D``
     - +2.872
     - ``u_rx0.data_comma$_DFF_PP0_/D``
   * - ``rx_clk0``
     - hold
     - +0.248
     - ``u_rx0.data_word[3]$_DFF_PP0_/D``
     - +0.085
     - ``u_buf0.g_entry[36].word[18]$_DFF_P_/SCD``
   * - ``rx_clk1``
     - setup
     - +1.852
     - ``u_buf1.g_entry[8].u_gate.u_cell/GATE`` (clock gating setup)
     - +2.933
     - ``u_rx1.data_word[15]$_DFF_PP0_/D``
   * - ``rx_clk1``
     - hold
     - +0.336
     - ``u_buf1.g_entry[17].word[13]$_DFF_P_/SCD``
     - +0.109
     - ``u_buf1.g_entry[19].word[34]$_DFF_P_/SCD``
   * - ``rx_clk2``
     - setup
     - +1.962
     - ``u_buf2.g_entry[31].u_gate.u_cell/GATE`` (clock gating setup)
     - +2.876
     - ``u_rx2.data_word[4]$_DFF_PP0_/D``
   * - ``rx_clk2``
     - hold
     - +0.243
     - ``u_rx2.data_word[9]$_DFF_PP0_/D``
     - +0.108
     - ``u_buf2.g_entry[15].word[8]$_DFF_P_/SCD``
   * - ``rx_clk3``
     - setup
     - +1.776
     - ``u_buf3.g_entry[26].u_gate.u_cell/GATE`` (clock gating setup)
     - +2.882
     - ``u_rx3.data_word[5]$_DFF_PP0_/D``
   * - ``rx_clk3``
     - hold
     - +0.179
     - ``u_rx3.data_word[8]$_DFF_PP0_/D``
     - +0.115
     - ``u_buf3.g_entry[35].word[33]$_DFF_P_/SCD``
   * - ``hclk``
     - setup
     - +8.829
     - ``u_ahb.ahb_hresp$_DFFE_PN0P_/D``
     - +10.456
     - ``u_ahb.ahb_hresp$_DFFE_PN0P_/D``
   * - ``hclk``
     - hold
     - +0.337
     - ``u_bridge.held_wdata[24]$_DFFE_PP_/D``
     - +0.106
     - ``u_bridge.held_wdata[24]$_DFFE_PP_/D``

.. list-table:: Own path group of each clock, ``shift``
   :header-rows: 1

   * - Capture clock
     - Check
     - slow_1p08V_125C (ns)
     - Endpoint
     - fast_1p32V_m40C (ns)
     - Endpoint
   * - ``clk_core``
     - setup
     - +27.569
     - ``scan_out[15]`` (output setup)
     - +29.692
     - ``scan_out[15]`` (output setup)
   * - ``clk_core``
     - hold
     - +0.242
     - ``u_cal2.u_ram.u_sram/A_DIN[4]``
     - +0.069
     - ``u_transpose.u_bank0.u_sram/A_DIN[60]``
   * - ``rx_clk0``
     - setup
     - +29.801
     - ``scan_out[2]`` (output setup)
     - +30.439
     - ``scan_out[1]`` (output setup)
   * - ``rx_clk0``
     - hold
     - +0.292
     - ``u_buf0.g_entry[36].word[18]$_DFF_P_/SCD``
     - +0.085
     - ``u_buf0.g_entry[36].word[18]$_DFF_P_/SCD``
   * - ``rx_clk1``
     - setup
     - +29.260
     - ``u_buf1.g_entry[0].word[26]$_DFF_P_/SCD``
     - +30.270
     - ``u_buf1.g_entry[0].word[26]$_DFF_P_/SCD``
   * - ``rx_clk1``
     - hold
     - +0.336
     - ``u_buf1.g_entry[17].word[13]$_DFF_P_/SCD``
     - +0.109
     - ``u_buf1.g_entry[19].word[34]$_DFF_P_/SCD``
   * - ``rx_clk2``
     - setup
     - +29.077
     - ``scan_out[8]`` (output setup)
     - +30.182
     - ``scan_out[8]`` (output setup)
   * - ``rx_clk2``
     - hold
     - +0.357
     - ``u_buf2.g_entry[6].word[3]$_DFF_P_/SCD``
     - +0.108
     - ``u_buf2.g_entry[15].word[8]$_DFF_P_/SCD``
   * - ``rx_clk3``
     - setup
     - +28.957
     - ``scan_out[11]`` (output setup)
     - +30.155
     - ``scan_out[11]`` (output setup)
   * - ``rx_clk3``
     - hold
     - +0.383
     - ``u_buf3.g_entry[20].word[31]$_DFF_P_/SCD``
     - +0.115
     - ``u_buf3.g_entry[35].word[33]$_DFF_P_/SCD``
   * - ``hclk``
     - setup
     - +28.229
     - ``u_ahb.ahb_hresp$_DFFE_PN0P_/D``
     - +29.856
     - ``u_ahb.ahb_hresp$_DFFE_PN0P_/D``
   * - ``hclk``
     - hold
     - +0.337
     - ``u_bridge.held_wdata[24]$_DFFE_PP_/D``
     - +0.106
     - ``u_bridge.held_wdata[24]$_DFFE_PP_/D``

.. list-table:: Crossings bounded by a maximum delay, by capture clock
   :header-rows: 1

   * - Capture clock
     - ``func`` slow (ns)
     - ``func`` fast (ns)
     - ``shift`` slow (ns)
     - ``shift`` fast (ns)
     - Worst in ``func``
     - Worst in ``shift``
   * - ``clk_core``
     - +1.730
     - +2.668
     - +1.465
     - +2.668
     - ``u_reader2.frame_good$_DFFE_PP0P_/D`` from ``u_buf2.g_entry[18].word[33]$_DFF_P_/Q`` (setup)
     - ``u_reader2.read_flip[5]$_DFF_PP0_/RESET_B`` from ``rst_core_n`` (recovery)
   * - ``rx_clk0``
     - +2.051
     - +2.637
     - +2.051
     - +2.637
     - ``u_buf0.u_read_sync.stage1[4]$_DFF_PP0_/D`` from ``u_reader0.rd_gray[4]$_DFFE_PP0P_/Q`` (setup)
     - ``u_buf0.u_read_sync.stage1[4]$_DFF_PP0_/D`` from ``u_reader0.rd_gray[4]$_DFFE_PP0P_/Q`` (setup)
   * - ``rx_clk1``
     - +2.147
     - +2.670
     - +2.147
     - +2.670
     - ``u_buf1.u_read_sync.stage1[6]$_DFF_PP0_/D`` from ``u_reader1.rd_gray[6]$_DFFE_PP0P_/Q`` (setup)
     - ``u_buf1.u_read_sync.stage1[6]$_DFF_PP0_/D`` from ``u_reader1.rd_gray[6]$_DFFE_PP0P_/Q`` (setup)
   * - ``rx_clk2``
     - +2.232
     - +2.698
     - +2.232
     - +2.698
     - ``u_buf2.u_read_sync.stage1[1]$_DFF_PP0_/D`` from ``u_reader2.rd_gray[1]$_DFFE_PP0P_/Q`` (setup)
     - ``u_buf2.u_read_sync.stage1[1]$_DFF_PP0_/D`` from ``u_reader2.rd_gray[1]$_DFFE_PP0P_/Q`` (setup)
   * - ``rx_clk3``
     - +2.198
     - +2.687
     - +2.197
     - +2.687
     - ``u_buf3.u_read_sync.stage1[3]$_DFF_PP0_/D`` from ``u_reader3.rd_gray[3]$_DFFE_PP0P_/Q`` (setup)
     - ``u_buf3.u_read_sync.stage1[3]$_DFF_PP0_/D`` from ``u_reader3.rd_gray[3]$_DFFE_PP0P_/Q`` (setup)
   * - ``hclk``
     - +2.265
     - +4.653
     - +2.264
     - +4.653
     - ``u_ahb.ahb_hrdata[3]$_DFF_PN0_/D`` from ``u_bridge.ack_error$_DFFE_PP_/Q`` (setup)
     - ``u_ahb.ahb_hrdata[3]$_DFF_PN0_/D`` from ``u_bridge.ack_error$_DFFE_PP_/Q`` (setup)
   * - clock gate enables
     - none
     - none
     - +1.712
     - +4.286
     - 
     - ``u_regs.g_lane[0].u_align_gate.u_cell/GATE`` from ``rst_core_n`` (setup)

.. list-table:: Recovery outside the crossings, by capture clock
   :header-rows: 1

   * - Capture clock
     - ``func`` slow (ns)
     - ``func`` fast (ns)
     - ``shift`` slow (ns)
     - ``shift`` fast (ns)
     - Worst in ``func``
     - Worst in ``shift``
   * - ``clk_core``
     - +3.881
     - +6.411
     - none
     - none
     - ``u_reader2.read_flip[24]$_DFF_PP0_/RESET_B`` from ``u_rst_core.stage2$_DFF_PN0_/Q``
     - 
   * - ``rx_clk0``
     - +3.508
     - +5.057
     - none
     - none
     - ``u_buf0.write_gray[1]$_DFFE_PP0P_/RESET_B`` from ``u_rst_rx0.stage2$_DFF_PN0_/Q``
     - 
   * - ``rx_clk1``
     - +3.952
     - +5.219
     - none
     - none
     - ``u_rx1.first_word[4]$_DFF_PP0_/RESET_B`` from ``u_rst_rx1.stage2$_DFF_PN0_/Q``
     - 
   * - ``rx_clk2``
     - +3.310
     - +5.003
     - none
     - none
     - ``u_rx2.first_word[4]$_DFF_PP0_/RESET_B`` from ``u_rst_rx2.stage2$_DFF_PN0_/Q``
     - 
   * - ``rx_clk3``
     - +3.382
     - +5.025
     - none
     - none
     - ``u_buf3.write_gray[4]$_DFFE_PP0P_/RESET_B`` from ``u_rst_rx3.stage2$_DFF_PN0_/Q``
     - 
   * - ``hclk``
     - +7.030
     - +9.716
     - +26.430
     - +29.116
     - ``u_ahb.ahb_hrdata[18]$_DFF_PN0_/RESET_B`` from ``hresetn``
     - ``u_ahb.ahb_hrdata[18]$_DFF_PN0_/RESET_B`` from ``hresetn``

.. list-table:: Removal, by capture clock
   :header-rows: 1

   * - Capture clock
     - ``func`` slow (ns)
     - ``func`` fast (ns)
     - ``shift`` slow (ns)
     - ``shift`` fast (ns)
     - Worst in ``func``
     - Worst in ``shift``
   * - ``clk_core``
     - +0.870
     - +0.318
     - none
     - none
     - ``u_reader1.read_count[3]$_DFFE_PP0P_/RESET_B`` from ``u_rst_core.stage2$_DFF_PN0_/Q``
     - 
   * - ``rx_clk0``
     - +1.336
     - +0.484
     - none
     - none
     - ``u_buf0.u_read_sync.stage2[0]$_DFF_PP0_/RESET_B`` from ``u_rst_rx0.stage2$_DFF_PN0_/Q``
     - 
   * - ``rx_clk1``
     - +0.954
     - +0.344
     - none
     - none
     - ``u_buf1.write_count[2]$_DFFE_PP0P_/RESET_B`` from ``u_rst_rx1.stage2$_DFF_PN0_/Q``
     - 
   * - ``rx_clk2``
     - +0.854
     - +0.304
     - none
     - none
     - ``u_rx2.parity_high$_DFFE_PP0P_/RESET_B`` from ``u_rst_rx2.stage2$_DFF_PN0_/Q``
     - 
   * - ``rx_clk3``
     - +1.233
     - +0.438
     - none
     - none
     - ``u_rx3.data_word[4]$_DFF_PP0_/RESET_B`` from ``u_rst_rx3.stage2$_DFF_PN0_/Q``
     - 
   * - ``hclk``
     - +1.044
     - +0.344
     - +1.044
     - +0.344
     - ``u_ahb.bridge_addr[5]$_DFFE_PN0P_/RESET_B`` from ``hresetn``
     - ``u_ahb.bridge_addr[5]$_DFFE_PN0P_/RESET_B`` from ``hresetn``

