Timing with metal fill
======================

Sign-off extracts the routed database, and the database holds no metal fill.
The fill goes into the GDS alone (see Density rules and metal fill) and lies
0.5 um from the wires on Metal1 to Metal5 and 3 um on TopMetal1. This record
gives the slack that the fill costs on the worst paths of both levels, and
the slack that is left.

Method
------

``make fill-timing`` runs ``scripts/fill_timing.py`` on each level. The script
reads the sign-off run of the level and repeats its extraction and timing with
OpenROAD, as follows:

1. The routed DEF is read with the LEF files of the sign-off export, the cut
   resistances of the sign-off extraction are set, and OpenRCX extracts it
   with ``IHP_rcx_patterns.rules``. The nominal SPEF is then scaled as
   sign-off scales it (``*C_UNIT`` 1.12 at slow, 0.88 at fast).
2. For each mode (func, shift) the 20 endpoints with the least setup slack at
   slow and the 20 with the least hold slack at fast are taken from the
   sign-off report. They are timed in a session set up as sign-off's: same
   Liberty files, the SDC read from the project's root after the SPEF,
   propagated clocks, on-chip variation, and the SPEF read again. The script
   stops if any slack differs from sign-off's by more than 1 ps.
3. The nets of the worst path to each endpoint, with its launch and capture
   clock paths, are listed. Every fill tile (datatype 22 of the filled GDS)
   within 3 um of their wires, on the same layer or the one above or below, is
   added to the database as a shape of the ground net VSS. OpenRCX counts such
   shapes as capacitance to ground, which is the pessimistic case (Miller
   factor 1) for setup.
4. The design is extracted again, the total capacitance of each path net is
   compared, and the same endpoints are timed with the new SPEF.

The script fails when a file or report is missing, when a slack does not match
sign-off, when no tile lies near the nets, when the nets' capacitance does not
rise, or when a slack with fill is negative. With ``--all-tiles`` it adds every
tile of the GDS instead, so the design's worst slack with all fill is measured
too. Both ways were run on the release build at ``/var/cache/tpp-rel12``::

    make BUILD=/var/cache/tpp-rel12 THREADS=2 FILL_TIMING_DIR=/var/cache/tpp-fill-timing/run2 fill-timing
    $PYTHON_EXE scripts/fill_timing.py --threads 2 --all-tiles --level tpp ... --out /var/cache/tpp-fill-timing/all/tpp

Two bad inputs were run on tpp, in ``/var/cache/tpp-fill-timing/bad``: a filled
GDS whose tiles were moved 5 mm off the die, which stopped with ``FAIL:
fill-timing tpp: no fill tile lies within 3.0 um of the path nets``, and a
missing GDS or sign-off folder, which stopped at once. Each level takes about
5 minutes. In both levels the 80 endpoints of the own
timing without fill matched sign-off within 1 ps.

The check that the capacitance rises was seen to fail with a fault planted
after the tiles are chosen. ``tests/faults/fill_timing_no_tiles.patch``
changes a copy of the script so that the second extraction gets an empty tile
list, and ``tests/faults/fill_timing_no_tiles.sh`` applies it, runs the copy
and passes only when the copy stops at that check. You run it on tpp of a
finished build with ``make fill-timing-fault``. On the release build in
``/var/cache/tpp-rel13`` it wrote ``/var/cache/tpp-h-p4``::

    make BUILD=/var/cache/tpp-rel13 THREADS=2 FILL_FAULT_DIR=/var/cache/tpp-h-p4 fill-timing-fault

The steps before the fill extraction ran as in the good run, with every slack
within 1 ps of sign-off, 260 path nets and 39,122 tiles chosen. The two
extractions then differed only in their date line, and the copy exited with
status 1 after 212 s::

    fill-timing tpp: path nets: 0 rise, 0 fall, 260 unchanged; total 5.4737 to 5.4737 pF (nominal) (211 s)
    FAIL: fill-timing tpp: the fill does not raise the path nets' capacitance

``make fill-timing THREADS=2`` was run again in the clean clone of the
release build of 02b771f, whose layouts equal those above byte for byte
(``/var/cache/tpp-rel13/fill_timing``, with the script of 5ad48b4, which
makes its paths absolute so that the target runs in a build folder given by
a relative path). It took 10.3 minutes and printed the same near-fill
figures: setup 0.640 ns at ``tpp`` and 0.108 ns at ``tpp_eco1``, hold
0.088 and 0.087 ns.

Capacitance
-----------

.. list-table::
   :header-rows: 1

   * - Level, tiles added
     - Path nets
     - Rise
     - Total, nominal (pF)
     - Largest rise (fF)
   * - tpp, near (39,122)
     - 260
     - 258
     - 5.474 to 6.656
     - ``u_adder3.tower[8]``, 127.1 to 165.5
   * - tpp, all (464,942)
     - 260
     - 259
     - 5.474 to 6.716
     - ``clock_trunk0_clock``, 59.7 to 103.3
   * - tpp_eco1, near (46,347)
     - 377
     - 375
     - 8.529 to 9.936
     - ``clock_tap_northeast_clock``, 131.0 to 167.6
   * - tpp_eco1, all (462,723)
     - 377
     - 376
     - 8.529 to 10.012
     - ``clock_trunk0_clock``, 59.7 to 103.3

The nets that do not rise carry less than 1 fF. The fill adds 17% to 23% to
the total of the path nets and up to 98% to a single net. The clock trunks on
TopMetal1 gain more with all tiles than with those within 3 um (tpp:
``clock_trunk0_clock`` 35% against 73%), so tiles farther than 3 um still
count for wide wires.

Release 1.0 (tpp)
-----------------

For each mode, the endpoint with the least slack with fill and, where it is
another, the one whose slack fell most. Near fill is from
``run2/tpp/slacks.tsv`` and all fill from ``all/tpp/slacks.tsv``:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Mode, check
     - Sign-off (ns)
     - Near fill (ns)
     - Change (ns)
     - All fill (ns)
     - Change (ns)
   * - ``u_reader1.frame_good$_DFFE_PP0P_/D``
     - func, setup
     - 0.962
     - 0.640
     - -0.323
     - 0.632
     - -0.331
   * - ``u_cal2.u_ram.u_sram/A_ADDR[8]``
     - func, hold
     - 0.059
     - 0.088
     - +0.029
     - 0.089
     - +0.030
   * - ``u_bridge.held_wdata[4]$_DFFE_PP_/D``
     - shift, setup
     - 0.871
     - 0.734
     - -0.136
     - 0.731
     - -0.139
   * - ``u_bridge.held_wdata[26]$_DFFE_PP_/D``
     - shift, setup
     - 1.158
     - 1.007
     - -0.152
     - 1.004
     - -0.154
   * - ``u_cal2.u_ram.u_sram/A_ADDR[8]``
     - shift, hold
     - 0.059
     - 0.088
     - +0.029
     - 0.089
     - +0.030

ECO 1 (tpp_eco1)
----------------

From ``run2/tpp_eco1`` and ``all/tpp_eco1``:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Mode, check
     - Sign-off (ns)
     - Near fill (ns)
     - Change (ns)
     - All fill (ns)
     - Change (ns)
   * - ``u_regs.tower_mask[7]$_DFFE_PP0P_/D``
     - func, setup
     - 0.416
     - 0.108
     - -0.308
     - 0.100
     - -0.315
   * - ``u_bridge.ack_rdata[11]$_DFFE_PP0P_/D``
     - func, setup
     - 0.937
     - 0.551
     - -0.386
     - 0.544
     - -0.393
   * - ``u_cal2.u_ram.u_sram/A_ADDR[8]``
     - func, hold
     - 0.061
     - 0.087
     - +0.026
     - 0.088
     - +0.027
   * - ``u_bridge.held_wdata[4]$_DFFE_PP_/D``
     - shift, setup
     - 0.796
     - 0.671
     - -0.125
     - 0.668
     - -0.127
   * - ``u_bridge.held_wdata[26]$_DFFE_PP_/D``
     - shift, setup
     - 1.085
     - 0.944
     - -0.140
     - 0.942
     - -0.142
   * - ``u_cal2.u_ram.u_sram/A_ADDR[8]``
     - shift, hold
     - 0.061
     - 0.087
     - +0.026
     - 0.088
     - +0.027

Margin left
-----------

The margin left is the least slack with fill. With every tile grounded
(``--all-tiles``), the design's worst slack over all paths is:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup at slow, sign-off (ns)
     - Setup at slow, all fill (ns)
     - Hold at fast, sign-off (ns)
     - Hold at fast, all fill (ns)
   * - tpp, func
     - 0.880
     - 0.632
     - 0.052
     - 0.089
   * - tpp, shift
     - 0.871
     - 0.731
     - 0.052
     - 0.089
   * - tpp_eco1, func
     - 0.416
     - 0.100
     - 0.060
     - 0.088
   * - tpp_eco1, shift
     - 0.796
     - 0.668
     - 0.060
     - 0.088

No path goes negative at either level. The fill costs up to 0.39 ns of setup
slack on the timed paths (``u_bridge.ack_rdata[11]`` in ECO 1), and the least
setup margin is 0.100 ns at ``u_regs.tower_mask[7]`` in ECO 1, func mode,
against 0.416 ns at sign-off. Release 1.0 keeps 0.632 ns. Grounded fill raises
every timed hold slack by 0.020 to 0.095 ns, so the hold margin stays that of
sign-off (0.052 ns for tpp and 0.060 ns for tpp_eco1).

With tiles near the paths only, the design's worst hold slack at tpp falls to
0.076 ns at ``u_cal1.u_ram.u_sram/A_ADDR[4]``, an endpoint outside the timed
set whose capture clock passes near fill while its data path does not. With
all tiles that endpoint gains too. The partial fill is therefore no bound for
paths outside the timed set.

Not checked
-----------

- The fill is taken as grounded metal. Floating fill couples less, so the cost
  above is an upper bound for setup. For hold, the bound is sign-off's own
  slack, since grounded fill raised every hold slack that was timed. Floating
  fill that couples an aggressor to a victim was not modelled, and no
  signal-integrity analysis was run.
- With near tiles only the 20 worst endpoints per mode and check are timed,
  and other paths see fill only where they pass near those nets. The
  ``--all-tiles`` runs cover every path of the design, but their table lists
  the same endpoints.
- Only the slow corner was timed for setup and the fast corner for hold. The
  typical corner, recovery and removal, clock gating checks and port timing
  against the specification's budgets were not repeated with fill.
- The clock figures that sign-off judges (skew, latency and slew) were not
  measured with fill, only through the slack of the timed paths.
- The check that the capacitance rises was seen to fail only with the
  planted fault above. The bad input of moved tiles taken with a 6 mm reach
  was stopped after 6 minutes, before its fill extraction.
- Via landing pads and the Metal1 shapes inside cells do not count in the
  3 um selection, which uses the routed wires alone.
