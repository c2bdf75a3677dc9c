..
   ===========================================================================
   engine-gr-1.rst  Engine global route with the first layer adjustments
   ===========================================================================

==========================================
Run engine-gr-1: engine global route
==========================================

The first global route of the stripe engine took the clock tree database
built from ``detail_place.odb`` at commit 6e5285b, with the back-end scripts
not yet committed. Capacity was held back by 0.80 on Metal1, 0.65 on
Metal2, 0.50 on Metal3 and 0.15 on Metal4 and Metal5. The route ended with
85 tracks over the adjusted capacity on 74 gcell edges, none of them over
the real track count::

   [INFO GRT-9010] 74 gcell edges exceed the adjusted capacity by 85 tracks; all have free tracks.
   Metal1           16024          3567           22.26%             2 /  0 / 19
   Metal3          209990         76510           36.44%             2 /  0 / 42
   Metal5          422620         73155           17.31%             1 /  0 / 14

Every congested edge was horizontal, and most lay at the east mouth of the
level-0 SRAM pair's pin channel (x 650 to 790 um, y 1100 to 1170 um), where
the SRAMs' data nets (``u_line_buffer_l0.old_word``) leave the channel for
the logic. Metal3 is the main horizontal layer there and held back half of
its tracks, while the die as a whole used 27% of its capacity. Metal3 was
therefore set to 0.35 for the next run (engine-route-1).

============================= =============== ===============
Figure                        engine-gr-1     engine-route-1
============================= =============== ===============
Metal3 adjustment             0.50            0.35
tracks over adjusted capacity 85              3
congested gcell edges         74              3
setup WNS at global route, ns 0.803           0.808
============================= =============== ===============

Detailed routing was not started on this run.
