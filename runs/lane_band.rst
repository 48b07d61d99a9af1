Lane band
=========

The first placement at a depth of 64 words left the lane band without lanes
in order. Placed freely, the storage of lane 2 went to the southeast of the
calibration columns, next to its hadronic tables 4 and 5 in the south row::

    u_buf2   n= 1201 x 1301..1882 mean 1624  y 30..922 mean 468
    u_rx2    n=   45 x  523..1612 mean 1337

The cause is the geometry of the columns. Each column holds, from south to
north, an electromagnetic SRAM, a hadronic one, an electromagnetic one and a
hadronic one, so the tables of lane 1 sit in the third quarter of the height
and those of lane 2 in the second. One of the two middle lanes always finds
its tables closer in the open middle of the die than in its own quarter. Far
from its west pin, the lane's clock tree then runs over 1.2 ns of insertion
(1.66 ns was read on such a database).

Fencing each lane into its quarter of the band for the whole placement kept
the order but cost the routes. At a depth of 80 the lane cells take 531,000
um² (78% of the cell area), which fills a 500 um band to 84%. The band is now
sized from that area at a density of 0.6, which gives 683 um, but the fences
still doubled the wire length, because the read muxes and everything that
meets the readers were held apart from their neighbours:

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes in order
     - Wire length (mm)
     - Die over routing capacity
     - Worst area
     - WNS ``clk_core`` (ns)
   * - ``place-80-band500``, fenced to the end
     - yes
     - 5,949
     - 15%
     - 273%
     - +0.83
   * - ``place-80-band683``, fenced to the end
     - yes
     - 8,602
     - 36%
     - 1073%
     - −2.45
   * - ``place-80-free``, no fences
     - no (lane 2 southeast)
     - 3,023
     - 0%
     - 95%
     - +0.88
   * - ``place-80-release``, fenced for the first placement only
     - yes
     - 3,079
     - 0%
     - 101%
     - +0.86

The fix keeps the fences for the first global placement only. The lanes then
stand in order, and the placement goes on from there without fences
(``flow/lane_release.tcl``), which leaves each lane in its quarter and the wires
as short as in the free run. The floorplan check now holds the centre of each
lane's receiver and storage to its quarter, west of the SRAMs. Wider bands at
a density of 0.5 and 0.54, and fences on the lane-clock cells alone, were also
tried with the fences kept to the end: all of them overflowed (14% to 45% of
the die over capacity).

The cells that a lane takes beyond its named units are found by growing
labels over the unnamed cells. Grown from the lanes alone, about 1,900 cells
that lead only to the core joined whichever lane came first (6,260 cells
against 4,270). The lanes and the core now grow their labels together, and a
cell that both reach joins neither. On the RTL of 3448684 the global route
then overflowed by 25 tracks instead of 184, with the band at 658 um instead
of 684 um and the same slack.

Not checked: the global routes above are estimates on the placed database,
with no clock tree. Hold at the fast corner on ideal clocks is −0.41 ns into
the transpose SRAM's data pins, which the clock-tree stage repairs.
