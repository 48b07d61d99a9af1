Density rules and metal fill
============================

The routed block holds fill cells in every free site of its rows and no other
fill. Its abstract obstructs Metal1 to TopMetal1 over the block's shapes, so
chip-level fill does not reach inside it, and the block must meet the kit's
density rules on its own.
Release 1.0 was signed off with the density deck switched off (``[decks]
density`` unset), so these rules were never run on it. This record gives the
rules that failed on the release GDS, the fill that was added to the GDS to
fix them, and the sign-off run on the filled GDS.

Release GDS
-----------

The kit's density deck was run alone on the release GDS
(``build/pnr/results/ihp-sg13g2/tpp/base/6_final.gds``) with four threads::

    $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
      --path=build/pnr/results/ihp-sg13g2/tpp/base/6_final.gds --topcell=tpp \
      --density_only --mp=4 --density_thr=4 --run_dir=build/h-density/before/run

It took 8 minutes 23 seconds and 2.2 GB, and it ended with::

    Violated rules are : {'M5Fil.h', 'M4.j', 'M2Fil.h', 'M3Fil.h', 'M5.j', 'M3.j', 'M4Fil.h',
    'M2.j', 'AFil.g', 'M1Fil.h', 'TM1.c', 'TM2.c', 'M1.j'}

Every metal layer and Activ is under its global minimum. Metal2 to Metal5
are also under the minimum of 25% in 12 to 15 of the 15 windows of 800 x 800
um that the deck checks, and Metal1 in four of them. The lowest Metal2 to
Metal5 windows are at the southwest corner, and the lowest Metal1 window at
the northeast corner. The fill cells add Activ and GatPoly but only the rails
on Metal1, and the wires, straps and SRAMs cover 10% to 17% of the die on
Metal2 to TopMetal1, so no layer comes near the 35% that the kit asks for.

Fill
----

The fill is added to the GDS alone, after stream-out, as plain shapes in the
top cell on the kit's fill datatype (22). The routed database, and the release
1.0 database that make rebuilds, do not change. ``make fill`` and ``make
eco1-fill`` run ``flow/metal_fill.py`` on a level's streamed GDS and keep the
filled copy beside it as ``6_filled.gds``, which sign-off and the hand-off
read. The release results were left as they are, so the filled GDS of this
record was written to ``build/h-density/base`` with the same script::

    $PYTHON_EXE flow/metal_fill.py build/pnr/results/ihp-sg13g2/tpp/base/6_final.gds \
      build/h-density/base/6_filled.gds \
      RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

The SRAM names are those of ``design.json``. The script stops, and writes
nothing, when a named SRAM is not in the layout. On the release GDS the script
takes 5 minutes and 4.1 GB on one thread, and two runs write the same file.
Fill follows these rules:

.. list-table::
   :header-rows: 1

   * - Layer
     - Tiles (um)
     - Space to other shapes (um)
     - Space between tiles (um)
     - Where
   * - Metal1 to Metal5
     - 5 x 5, then 5 x 2, 5 x 1, 2 x 1 and 1 x 1 along the routing direction
     - 0.5
     - 0.6
     - inside the core, off the SRAMs
   * - TopMetal1
     - 10 x 10, then 5 x 10, 10 x 5 and 5 x 5
     - 3.0
     - 3.0
     - inside the core and the span of the straps, off the SRAMs
   * - Activ
     - as Metal1
     - 1.5 from every cell outline
     - 0.6
     - between the die edge and the core, and in the SRAM halos

No layer is filled over an SRAM, Metal5 and TopMetal1 included, and every
tile keeps 1 um from an SRAM's outline. Activ fill cannot go over a cell, since no device layer may
lie over a cell in the GDS, so it uses the strip between the die edge and the
core and the halos around the SRAMs. That is about 290,000 um2 and gives Activ
only 1 point above its minimum. GatPoly passes without fill.

The script fills each free polygon with its own raster on a 5 nm database
unit, so every tile is on the manufacturing grid. Where two polygons bring
tiles closer than the tile space, the script drops both tiles. On the release
GDS it dropped 494 tiles on Metal2, 52 to 124 on Metal3 to Metal5 and none on
the other layers.

Filled GDS
----------

The same density deck run on the filled GDS took 5 minutes 5 seconds and
left one rule::

    Violated rules are : {'TM2.c'}

.. list-table::
   :header-rows: 1

   * - Layer
     - Global minimum
     - Global, release
     - Global, filled
     - Lowest window, release
     - Lowest window, filled
     - Fill added (um2)
   * - Activ
     - 35%
     - 28.32%
     - 35.98%
     - 25.68%
     - 33.37%
     - 213,486
   * - GatPoly
     - 15%
     - 17.56%
     - 17.56%
     - 16.60%
     - 16.60%
     - none
   * - Metal1
     - 35%
     - 26.46%
     - 45.39%
     - 24.22%
     - 42.93%
     - 527,118
   * - Metal2
     - 35%
     - 14.41%
     - 39.70%
     - 7.66%
     - 35.24%
     - 704,222
   * - Metal3
     - 35%
     - 16.74%
     - 40.18%
     - 10.40%
     - 34.66%
     - 653,032
   * - Metal4
     - 35%
     - 16.88%
     - 46.86%
     - 5.90%
     - 44.03%
     - 834,819
   * - Metal5
     - 35%
     - 9.75%
     - 38.57%
     - 7.84%
     - 31.49%
     - 802,770
   * - TopMetal1
     - 25%
     - 16.78%
     - 37.38%
     - 14.66%
     - 31.97%
     - 573,750
   * - TopMetal2
     - 25%
     - 0%
     - 0%
     - 0%
     - 0%
     - none

The global figures are the deck's. The window minimum is 25% for Activ and
Metal1 to Metal5 (TopMetal1 and GatPoly have global rules only), and the deck
prints a window only when it fails, so the lowest windows were measured over
the deck's 15 windows with a small KLayout script, kept outside the project,
on the same two GDS files.
Its global figures equal the deck's, and its failing windows on the release
GDS equal the deck's markers. No layer comes near a maximum (55% global for
Activ, 60% for the metals, 70% for TopMetal1, 75% in a window).

Sign-off run
------------

A copy of ``signoff/tpp.toml`` with ``[decks] density = true`` and
``files.gds`` at the filled GDS was run with ``signoff run
build/h-density/tpp_density.toml -j 4 --only drc --out
build/signoff/h_density_base``. It took 2,519 s::

    FAIL  drc          3 of 4 items passed, 2517 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1055.52, 659.61) in tpp
    SIGNOFF FAIL tpp_density (not signed off): 0 passed; failed: drc; ...

The GDS still holds every cell and every wire of the database
(``gds/wires`` and ``gds/cells`` passed), and the main and extra rules of
the kit (862 rules with density) give no marker on the fill.

LVS was run once on the filled GDS, with DRC, by ``signoff run
build/h-density/tpp_density.toml -j 4 --only drc,lvs --out
build/signoff/h_density_base_lvs`` (2,716 s). LVS checks the fill for shorts
and passed, and DRC gave the same single marker::

    PASS  lvs          11 of 11 items passed, 1000 s
    FAIL  drc          3 of 4 items passed, 2714 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1055.52, 659.61) in tpp
    SIGNOFF FAIL tpp_density (not signed off): 1 passed; failed: drc; ...

LVS compared 299,950 instances, 32,159 nets and 294 ports, with no open, no
short and no port fault. The SRAMs are black boxes in both checks, as they
are for every sign-off run, and fill stays 1 um off them.

Open items
----------

- TM2.c fails and will keep failing on the block. TopMetal2 belongs to the
  chip grid (Specification, Power grid), so the block draws none, and the
  abstract leaves TopMetal2 free for the chip's straps and fill. The chip's
  own density run over the whole die must cover it. The rule stands in
  ``signoff/pending`` for both levels.
- Activ passes its global minimum by 0.98 points. The cells fill every free
  site, so only the die edge and the SRAM halos take Activ fill.
- The extracted parasitics and every timing figure of sign-off come from the
  database, without fill. The fill keeps 0.5 um from every wire, but its
  coupling was not extracted or timed.
- The hand-off abstract in ``build/handoff``, which predates the release
  GDS, obstructs Metal2 to Metal5 only near the block's own shapes and leaves
  0.50 to 0.72 mm2 of the core open on each of them outside the SRAMs. Fill
  now lies in those channels, so chip routing through them would break the
  fill's spacing. The abstract of the filled block was not written or checked.
- The ECO level tpp_eco1 was not filled or run here.
