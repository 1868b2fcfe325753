top-07: trial outlines of the top at 2.5:1, judged at global route
==================================================================

The top was redrawn from a west column beside the stacked partitions (2.21:1 in top-05) to a
narrower column and a peak band under ``u_part3``, so that the outline lies between 2.4:1 and
2.6:1 within the 6.2 mm2 of the locked die area. Four outlines were taken towards global route, each on
the partition views then at hand (part-07 for the first, part-08 for the others), with the
committed scripts of their time, and stopped there. None of them was routed.

.. list-table::
   :header-rows: 1

   * - outline
     - die (um), ratio, area
     - column, band, channels
     - stopped at
     - cause
   * - A (variant ``f1``)
     - 1,540.32 x 3,953.88, 2.57:1, 6.09 mm2
     - 110.0 um, 292.4 um, 20.16 um
     - global route, overflow
     - column short of vertical tracks
   * - B
     - 1,599.36 x 3,870.72, 2.42:1, 6.19 mm2
     - 169.0 um, 209.2 um, 20.16 um
     - global route, overflow
     - band at 78% after the tree
   * - C
     - 1,578.72 x 3,919.86, 2.48:1, 6.19 mm2
     - 148.4 um, 288.6 um, 10.08 um
     - floorplan, ``PDN-0179``
     - 10.08 um channels too narrow for the grid
   * - D
     - 1,572.48 x 3,931.20, 2.50:1, 6.18 mm2
     - 142.16 um, 269.72 um, 20.16 um
     - global route, overflow
     - column short of vertical tracks, TopMetal1 blocked over the partitions

Placement of the band
---------------------

The placer's fence regions were tried first (one region per lane and one for the formatter, each
an exclusive ``dbRegion`` with a group). Global placement diverged at its first iteration:

::

   [INFO GPL-0019] Utilization:                    -1.318 %
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The placer adds the partitions and the blockages outside a region into that region's fixed area,
so every region's free area is negative. A second attempt moved each lane's cells from the whole
design's placement into its box in the placer's order, cutting at the median along the longer
side. Inside a 110 um column the placer's x order of a lane means little, so each lane was
scattered over its box: global routing then wanted 6.75 m of wire against 2.16 m in top-05, with a
total overflow of 149,795. The committed script (``flow/corr_top/place_units.tcl``) now places each
lane and the formatter alone in its box, each in a session of its own on a copy of the design that
keeps only that unit, the formatter where it was placed, and the ports
(``flow/corr_top/place_band_unit.tcl``). Gates are given to a unit when every labelled neighbour
belongs to it, and then by majority.

Outline A: column short of tracks
---------------------------------

With the band placed this way, global routing of outline A still overflowed. After five of its 30
extra iterations the router's congestion report listed 5,542 units of vertical overflow in the
column and about 29,000 over the partitions, where Metal1 to Metal5 have no capacity, so nets
that found no track in the column had been pushed across them. Nets crossing a horizontal line
through the column, counted on the placed design:

::

   cut y (um)   400   1000   1500   2000   2250   2500   3000   3500
   nets         388    341    388    495    516    395    427    258

The column had about 305 vertical tracks (Metal2 at 35%, Metal4 at 85% and TopMetal1 at 85% of
their tracks in 110 um), while the through-buses alone (register bus, read-back and dump buses,
residual broadcast, scan, clocks) need about 210 beside ``u_part2``. The column's own logic added
the rest: at 110 um each unit stands tall and thin, and its nets cross many cuts.

Outline B: band too full
------------------------

Outline B widened the column to 169 um and gave up band height to stay within the die area. After
the tree the band held 258,485 um2 of cells in 330,000 um2 (78%), and the column 172,664 um2. The
router's report after five extra iterations listed about 69,000 units of overflow in the band and
7,700 in the column, most of it where the dump buses enter the band.

Outline C: channels too narrow
------------------------------

Outline C narrowed the channels between the partitions to 10.08 um to give both column and band
room. The power grid then stopped at the floorplan:

::

   [ERROR PDN-0179] Unable to repair all channels.

Outline D: column still short, and routing over the partitions
----------------------------------------------------------------

Outline D keeps the 20.16 um channels and splits the rest by the measured cell areas of outline B:
the band at 269.72 um holds the 258,000 um2 of the peak unit at 62%, and the column at 142.16 um the
173,000 um2 of the rest at 33%. Both placements aimed at a density of 0.45, so that repair and
tree buffers land among cells. The die is 1,572.48 x 3,931.20 um, 2.50:1 and 6.18 mm2. The band now
routed without overflow, but the column did not:

.. list-table::
   :header-rows: 1

   * - Metal2 adjustment at global route
     - total overflow after 30 extra iterations
     - where
   * - 0.65 (the partition's)
     - 9,928
     - column and beside it, y 1,250 to 2,250 um, vertical
   * - 0.25
     - 4,908
     - the same

The nets in the overflowing cells were mostly the read-back buses (``reg_rdata``) and buffered
nets of the buses that run the length of the column. The partition's abstract blocked TopMetal1
over the whole partition, although the partition routes its signals on Metal5 and below and has
only its supply straps on TopMetal1, which the abstract also gives as its supply pins. The copy of
the abstract that the top reads (``scripts/part_antenna_lef.py``) now drops that blockage and fails
where a partition signal is routed on TopMetal1, so that the top can run its long vertical buses
over the partitions on TopMetal1 between the straps. Run top-08 is outline D with that abstract.
