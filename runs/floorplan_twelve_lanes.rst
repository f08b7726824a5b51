Floorplan of the twelve-lane derivative
=======================================

The derivative's floorplan was chosen from the trials below, each taken
through placement, the clock tree and global route with the repair after
global route on, on the updated kit. Die, rows and regions follow from the
flow settings in each row, the rest from ``flow/l12/settings.mk`` of the
commit named. Overflow is global route's count against the router's
adjusted capacity (``GRT-9038``), with the gcell edges short of raw tracks
in brackets. The congestion pictures are drawn by
``scripts/congestion_map.py`` from the router's congestion report, with the
SRAMs outlined; brighter means more overflow.

Three rows of four are forced by the 7 mm2 outline, and every trial keeps
them: row S reads up into C1, and the rows stand flush with the east edge,
so the west end of each band is free for logic beside the front-end pins.

.. list-table::
   :header-rows: 1

   * - Trial
     - Rows M and N
     - Compare stages
     - Placement regions
     - Halos (um)
     - Overflow, tracks (edges short)
   * - A_r2x
     - M reads into C1, N into C2
     - one, row N's
     - C2 through placement
     - 30, 10
     - 22,380 (4,424)
   * - B_r2x
     - both read into C2
     - one, rows M and N
     - C2 through placement
     - 30, 10
     - 140,177 (46,789)
   * - P_n
     - M into C1, N into C2
     - one a row
     - none
     - 30, 10
     - 31,098 (10,817)
   * - P_o
     - M into C1, N into C2
     - one a row
     - C2 through placement
     - 30, 10
     - 24,512 (0)
   * - P_l
     - M into C1, N into C2
     - one a row
     - every lane in a 140 um strip at its read edge
     - 30, 10
     - 70,569 (6,802)
   * - P_om
     - M into C1, N into C2
     - one a row
     - C2, and row M's lanes in strips
     - 30, 10
     - 67,530 (3,520)
   * - B_l
     - both into C2
     - one a row
     - every lane in a 115 um strip
     - 30, 10
     - 94,669 (18,195)
   * - P_h4520
     - M into C1, N into C2
     - one a row
     - C2 through placement
     - 45, 20
     - 7,023 (51)
   * - P_h5015
     - M into C1, N into C2
     - one a row
     - C2 through placement
     - 50, 15
     - 4,377 (117)

What the trials showed
----------------------

With one compare stage for row N alone and no regions, the placer drew
row N's lanes down into C1 towards the detector, and 1,267 nets had to
cross into C2 against 973 tracks. Held in C2 by a region, the lanes stayed,
but the clock and repair buffers that joined no group were kept out of the
region and still drove the lanes from C1. New cells now join the region
they stand in before every legalization (``flow/place/regions.tcl``), and
the region ends with placement (``flow/cts/release_regions.tcl``).

Reading rows M and N both into C2 (the B trials) put eight lanes and both
of their write edges' traffic through row M, and overflowed five times as
much as reading row M into C1.

Each lane sends about 127 result bits, and the lanes in C1 sat about 1.5 mm
east of their SRAMs, towards the detector. A compare stage for every row of
four lanes takes those bits beside the row, so that three words reach the
detector. The lanes still sit east of their SRAMs, because the pre-summer
and the ring fill the west half of C1. Held against their read edges in
strips, the lanes left the central units too little of C1, and the centre
of C1 overflowed three times as much as without the strips:

.. image:: l12_congestion_lane_strips.png

Without the strips (trial P_o) no gcell edge was short of raw tracks, and
the overflow lay where row M's write nets pass the gaps of row M and run
along C2 to the write pins, and where row N's write nets pass to the north:

.. image:: l12_congestion_halo30.png

Wider halos widen those passages. At 50 um beside and 15 um above and
below each SRAM the gaps are 100 um, and since the halos count as blocked
area in the 55% rule, the die grows from 6.600 to 6.877 mm2 (3,212.64 x
2,140.64 um). Overflow fell to 4,377 tracks, most of it in C2 above lanes 9
and 10 and in C1 below the gap between lanes 5 and 6:

.. image:: l12_congestion_halo50.png

Routed layouts
--------------

Four layouts of that floorplan were routed. Each detailed route finished
with no violation. The slack below is the layout flow's own, at the slow
corner with the layout constraints, which leave scan free, so it also
counts scan paths at speed that sign-off's functional mode holds off.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Overflow, tracks (edges short)
     - Setup WNS / TNS at the end (ns)
   * - 1 (RTL of commit 1a1a0d1)
     - trial P_h5015 routed
     - 4,377 (117)
     - -4.14 / -1,128.6
   * - 2
     - first-path and window-read commands registered in each row's
       stage, bus slave and registers held at the north-west corner
     - 81,716 (11,873) when stopped in global route
     - not routed
   * - 3
     - registers left in C1, only the reset synchronizers held at the
       corner
     - 10,820 (816)
     - -1.45 / -3,406.6
   * - 4
     - each SRAM gate moved up the trunk driven by a clock buffer of its
       own
     - 10,198 (940)
     - -0.73 / -24.5

Layout 1 showed the first-path command from the detector to the lanes'
clock-gate enables across the die (-2.73 ns at global route), each lane's
SRAM ``csb1`` (-1.50 ns), the fabric reset's way from ``rst_fabric_n`` to
its synchronizer in the sample domain (-1.81 ns) and ``fe_agc_hold``
(-0.88 ns). The registered commands and the synchronizer at the corner
cleared the first and third in layout 3. Holding the whole fabric side at
the corner (layout 2) pulled the registers across row M.

Layout 3 showed the clock tree's share. Moving an SRAM gate up the trunk
hung its long wire on a trunk net whose driver was sized for its own
branch: one ``clkinv_2`` drove two SRAM gates and a trim cell up to
600 um away, its output slewed at 1.5 ns, and the registers below it took
their clock 3 ns after the capturing flops of the pre-summer. At global
route 3,071 endpoints failed, 2,424 of them in the pre-summer's entries
(-1.76 ns). In layout 4 each moved gate is driven by a ``clkbuf_8`` at the
trunk net's driver, and the failing endpoints at global route fell to 744
(pre-summer -0.66 ns, code tree -0.57 ns, ``csb1`` -1.48 ns).

Lanes against their SRAMs
-------------------------

Sign-off of layout 4 found the read address and ``csb1`` of lanes 0, 4 and
8 late at ss (-0.876, -0.606 and -0.727 ns with sign-off's parasitics):
every lane of C1 stood between x = 2,435 and 2,916 um, beside the compare
stages and the detector, while the SRAMs of lanes 0 and 4 span x = 165 to
852 um. A lane has about 127 result bits to its compare stage and about 80
nets to its SRAM, so the placer drew it to the stage. The trials below
started from layout 4's netlist and settings and were judged at placement
or global route; the settings they name are in ``flow/floorplan/macros.tcl``
and ``flow/floorplan/net_weights.tcl``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - every lane held
     - ``FLOORPLAN_REGIONS = lanes fabric``, regions 200 or 290 um deep from
       each read edge
     - placement stopped: a region keeps every other cell out, and the
       cells left outside needed 532% of the room there
   * - west lanes held
     - lanes 0, 1, 4 and 5 (``FLOORPLAN_LANE_LIST``) in regions 110 or
       160 um deep, or lanes 0 and 4 in 140 um
     - at 110 um the regions of lanes 1 and 5, which hold their row's
       compare stage, were 99% full. At 140 and 160 um the compare stages,
       the detector and the free lanes followed the held ones to the west
       end (lanes 2 and 3 at x = 530 to 610 um) and the pre-summer and
       ring moved east (x = 2,250 um): stopped at placement
   * - SRAM nets weighted 6
     - ``FLOORPLAN_SRAM_NET_WEIGHT = 6`` on the nets at the SRAM pins and
       the read latches
     - lanes 0 and 4 moved to x = 1,835 um; global route overflow 30,237
       tracks, ``csb1`` -1.75 ns and the lanes' own magnitude paths
       -1.64 ns (stretched between SRAM and stage) at global route
   * - weighted 12
     - the same at 12
     - overflow 35,945 tracks, ``csb1`` -2.90 ns in the repair after the
       tree: stopped

None of these kept both the lanes and the pre-summer where the plan puts
them, because both claim the west end of C1. The read address was instead
taken off the path (``REGISTERED_READ`` in ``acq_lane``, doc/units.rst):
registers beside each macro hold the read address and enable, formed a
cycle early, so the distance from lane to SRAM lies in a full cycle with no
clock lead against it. Layout 5 is layout 4's floorplan with that netlist
(126,195 cells; die 3,219.54 x 2,146.08 um, 6.909 mm2, aspect 1.5002).
Global route overflow was 11,878 tracks (8,670 gcell edges). After the
tree and its repair the trim measured every lane's read through the latches
at 0.217 to 1.298 ns and its read address at 4.50 to 6.23 ns (estimated
wires, ss), against read misses of up to -0.594 ns before the trim.

Not tried
---------

Rows placed flush west or centred (a trial stopped at placement: the
fabric region at the north-west corner had no free rows once the row ends
became passages), a taller C2 at the five-lane halos, and
routability-driven placement (a trial was stopped before global route to
free the machine).
