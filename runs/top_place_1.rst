Top, first placement
====================

The top was synthesized with ``rqa_slice`` as a black box and placed with
eight abstracts of the placed slice of ``slice_place_1`` (LEF and Liberty
written from its database), at commit b788ae5. The west column is placed R0
and the east column MY, with 6.48 um channels and a 30 um spine.

==========================  ===========
figure                      value
==========================  ===========
die                         188.35 x 612.90 um
top's own cells, placed     19,686
worst setup slack (SS)      +38.5 ps
total negative slack        0
SLVT share                  20.4%
==========================  ===========

The worst path runs from the main reset synchronizer to a credit register of
the row pair 1 spine bank, about 450 um away, because the spine's own
registers take the synchronized reset directly. The north band holds only
690 of the 2,664 um2 of top cells, and the rest sits in the spine beside row
0, which adds to the load on the spine edge. Clocks are ideal here, and the
H-tree's tap report was not judged, because the slice has no clock tree yet.

.. image:: images/top_place_1.png
   :width: 200
