..
   ===========================================================================
   engine-gr-2.rst  Engine global route with a pin channel adjustment
   ===========================================================================

==========================================
Run engine-gr-2: pin channel adjustment
==========================================

This run tried to cure the congestion of engine-gr-1 locally: the layer
adjustments stayed, and a region adjustment over the level-0 pin channel,
from the west SRAM edge to 100 um past their east edge, held back only
0.20 of Metal3 and 0.05 of Metal5 there. The route became far worse, with
the overflow now on every layer::

   [INFO GRT-9010] 778 gcell edges exceed the adjusted capacity by 1368 tracks; all have free tracks.
   Metal1           16024          3898           24.33%             7 /  0 / 507
   Metal2          111130         54736           49.25%             0 /  5 / 320

The Metal4 resource rose from 277,004 to 327,134 tracks while Metal1 and
Metal2 gained overflow, so the region command did more to the capacity
model than the channel alone. Its effect was not traced further, and the
region adjustment was removed in favour of the layer setting of
engine-route-1.

============================= =============== ===============
Figure                        engine-gr-1     engine-gr-2
============================= =============== ===============
tracks over adjusted capacity 85              1368
congested gcell edges         74              778
============================= =============== ===============
