Floorplan
=========

The die is sized from the netlist as it will enter placement. Every flop is
counted as its scan twin, and every tie cell once for each pin that it holds,
because the floorplan gives each tied pin its own tie cell. The first sizing
counted tie cells as written, and placement started at 54.8% instead of 53%
(6,518 tie cells, about 35,000 um², came in with the tie repair). With the
count corrected, the floorplan and the design entering placement agree::

    Floorplan: cells 697619 um2 with scan flops, SRAMs 738737 um2, core 2090.40 x 1296.54 um, die 2110.56 x 1319.22 um
    Floorplan: starting utilization 53.00 %, column 1085.36 of 1296.54 um
    Placement: starting utilization 53.00 % of a core of 2710287 um2

Fixed outline
-------------

Since RTL freeze the die and core are numbers in the layout settings, and the
floorplan stage no longer solves them from the netlist. On the netlist of
3448684 at depth 80 the stage prints the same outline and utilization as the
sizing that fixed it, and the routed DEF is the same as that of the sign-off
build of 5c45656 (equal hashes without the date lines)::

    Floorplan: cells 698219 um2 with scan flops, SRAMs 738737 um2, core 2090.88 x 1296.54 um, die 2111.04 x 1319.22 um
    Floorplan: starting utilization 53.01 %, range 52.5 to 53.5 %, column 1085.36 of 1296.54 um

The stop was seen once on a bad input. The same RTL synthesized at a depth of
64 into a scratch folder and taken through the floorplan stage alone gave::

    Floorplan: cells 602858 um2 with scan flops, SRAMs 738737 um2, core 2090.88 x 1296.54 um, die 2111.04 x 1319.22 um
    Floorplan: starting utilization 49.49 %, range 52.5 to 53.5 %, column 1085.36 of 1296.54 um
    [ERROR FLW-0902] starting utilization 49.49 % is outside 52.5 to 53.5 % in the fixed outline

The floorplan check holds the settings and the placed DEF to the die and core.
It failed on a copy of the settings with the core's north edge moved down two
rows, and on a copy of the placed DEF with the die doubled::

    FAIL: core is set to 10.08 11.34 2100.96 1300.32
    FAIL: die 0.00 0.00 4222.08 2638.44 um

Power grid
----------

The first grid had Metal5 straps over the rows, joined to TopMetal1, and
Metal1 rails joined to TopMetal1 through the stack. The grid generator stopped
with ``PDN-0179 Unable to repair all channels``, since Metal1 and Metal5 both
run east to west on this kit and a rail meets a Metal5 strap only where the
two overlap. The grid now has Metal1 rails and TopMetal1 straps over the whole
core, Metal5 straps only over the calibration SRAMs (crossing their upright
Metal4 supply bars), and the transpose SRAMs, whose bars run across once the
SRAM stands on end, joined straight to the TopMetal1 straps above them. A strap
of every net must land on the VDD!, VDDARRAY! and VSS! parts of both transpose
banks, so the pitch and offset are chosen by the script, on the TopMetal1
tracks. With the straps at a pitch of 75.6 um the VDDARRAY! part of bank 0
stayed open (``PSM-0038 Unconnected shape on net VDD``); at 45.6 um both nets
pass ``check_power_grid``.

Checks seen to fail
-------------------

The floorplan check was run on a copy of a placed DEF at a depth of 64
with SRAM ``u_cal3`` moved 100 um east, and failed as it should::

    FAIL: pair 3: SRAMs stacked over a 142.74 um channel
    FAIL: pairs 0 and 2 form the west column, pairs 1 and 3 the east column
    FAIL: u_cal3.u_ram.u_sram keeps 40 um free before its pins (10 cells inside)
    check_floorplan: 3 failed

Run with a DEF that does not exist, it stops with ``FAIL: the check cannot
run`` and exit code 1. The flow's own stop on a constraint that matches
nothing was seen once with an extra ``set_false_path -hold -to [get_cells
u_nothing*]``::

    [WARNING STA-0349] instance 'u_nothing*' not found.
    floorplan: a constraint matches nothing

Its stop on gaps in the constraints was seen on the first placement, where the
reset inputs had no input delay (``FLW-0960``). The resets are now accepted by
name, since their maximum delay to the synchronizers bounds them and the
specification gives them no port budget.
