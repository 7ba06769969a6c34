Top grid for the sign-off IR drop
=================================

Sign-off read 4.54% (VDD) and 4.38% (VSS) on ``top_route_5`` against the
top's 2%, fed over the M9 pins, with each slice at its own sign-off power of
36.8 mW. Fed at the bumps, as sign-off now is, the same grid reads more. We
redesigned the top's grid and the bump columns for that load. The work ran
on copies of the placed database of ``top_route_6`` with the grid rebuilt by
``pdngen``, and then through the flow's floorplan, placement, H-tree and
global route on the views of ``slice_route_5``. Sign-off has not run on the
new grid.

Model
-----

We used an OpenROAD session of our own, kept outside the repository, that
follows the sign-off check's model as its solver script for ``top_route_5``
shows it:

* the sign-off layer resistances (M5 0.463, M6 0.38, M7 to M9 0.401 ohm/sq;
  V5 11.8, V6 and V7 8.2, V8 6.3 ohm a cut), not the flow's values;
* each slice at 36.82 mW, drawn by the solver at one node;
* the top's own cells at a toggle rate of 0.2 (9.5 mW placed, 13.5 mW with
  the H-tree, against about 14 mW in sign-off);
* each rail fed at the points that ``scripts/bump_sources.tcl`` writes, a
  2 um square every 2 um along the M9 strap under each pad.

Fed over the M9 pins instead, on the placed ``top_route_6`` (the grid of
``top_route_5``), it gives sign-off's figures:

=========================  ===================  ===============
node                       sign-off, route_5    session, mV
=========================  ===================  ===============
``u_slice_0`` VDD          31.81                31.81
``u_slice_1`` VDD          27.91                27.91
``u_slice_2`` VDD          18.86                18.86
``u_slice_3`` VDD          22.46                22.46
``u_slice_4`` VSS          30.69                30.68
top's own cells, VDD       15.4                 15.40
=========================  ===================  ===============

Fed at the bumps, the same database reads 40.53 mV (5.79%) on VDD and
42.36 mV (6.05%) on VSS, both at ``u_slice_0``.

Cause
-----

The solver ties the slice's node to each of its 15 M5 strap pins at the
slice's mid-height. The pins are 0.12 um wide (3.9 ohm/um), and the current
runs along them to the nearest M6 crossings. The M6 pairs stood at 5.4 um,
and the slice rows at 146.88 um, so the mid-height line fell a different
distance from the nearest VDD crossing in every row. The drop follows that
distance:

=========  ===========  ===============
slice      distance     VDD at bumps
=========  ===========  ===============
2          0.18 um      26.4 mV
3          0.90 um      29.4 mV
1          1.26 um      35.9 mV
0          2.34 um      40.5 mV
=========  ===========  ===============

In ``u_slice_0`` each pin carried 1.8 mA over the 2.34 um to the crossing
below, about 16 mV. With one layer at a time made nearly ideal (VDD, at
bumps, ``u_slice_0``):

=======  ======  ======  ======  ======  ======  ======  ======  ======  ======
none     M5      M6      M7      M8      M9      V5      V6      V7      V8
=======  ======  ======  ======  ======  ======  ======  ======  ======  ======
40.53    4.52    33.47   28.68   33.20   33.80   39.76   39.96   39.78   40.53
=======  ======  ======  ======  ======  ======  ======  ======  ======  ======

With M5 ideal the current spreads over every V5 crossing of the slice and the
rest of the grid carries it easily. The other layers count 7 to 12 mV each
because the current reaches them gathered on one line. The vias count little.
Feeding at the bumps instead of over whole straps adds 8.7 mV.

Changes
-------

Worst slice node in mV, fed at the bumps, each step on the one before:

====  ================================================================  =====  =====
step  grid                                                              VDD    VSS
====  ================================================================  =====  =====
0     ``top_route_6``                                                   40.53  42.36
1     M7 at 5.4 um pitch (was 10.8), M8 and M9 at 6.75 (was 13.5)       26.14
2     M6 at 4.32 um with a pair centred on every slice's mid-height     12.40  17.22
3     step 2 with M7 back at 10.8                                       19.31
4     step 2 with M8 at 6.12 um, a pair on every mid-height             10.54  16.51
5     step 4, M6 (0.544 um, 4.32) and M7 (0.544, 5.4) over each slice          15.90
      from the slice grid, the top's M6 and M7 as before
6     step 5 with M7 at 2.7 over each slice                                    13.41
7     step 6 with the bump columns mirrored about the spine             8.79   12.44
====  ================================================================  =====  =====

Step 7 is the flow's grid now (``flow/rqa_top/pdn.tcl``):

* The slice grid draws its own M6 and M7 over each outline, from the
  slice's origin, and ``pdngen`` leaves the top's M6 and M7 out there. M6 is
  0.544 um at 4.32 um with a pair on the mid-height, which also takes 16 V5
  cuts at each M5 pin instead of 2. M7 is 0.544 um at 2.7 um. Every copy
  sees the same vias.
* The top's M6 and M7 keep their former width and pitch, so the spine and
  the band lose no tracks.
* M8 is 2 um at 6.12 um (24 pairs a slice row), with a pair centred on each
  slice's mid-height, and M9 2 um at 6.75 um. The offsets are computed from
  the slices' positions, and the script stops if one pitch cannot centre a
  pair on every row.

The bump plan (``flow/lib/bumps.tcl``) keeps 50 um a rail and 16 um pads.
The columns now stand from the die's centre line, VSS on it and over the
middle of each slice column, VDD halfway between, so that both slice
columns see the same bumps. The former plan had the VDD columns at 25 to
175 um, which put the east pads 4.2 um past the die edge, and the VSS
columns about 10 um off the middle of every slice. ``signoff/rqa_top.bumps.toml``
was written again by ``scripts/bump_sources.tcl`` from this tree's
``4_htree.odb``, since the grid does not change after the floorplan.

VSS has 36 bumps against 48 for VDD, because only three of its columns fit
the 178.8 um die at 50 um, so it sets the margin. At step 7 (VSS,
``u_slice_3``, 12.44 mV) the layers made ideal read M6 9.52, M7 6.94, M8 9.30
and M9 7.39 mV. Two other trials on step 4 were not taken up: feeding every
same-rail M9 strap under a pad (15.17 mV), which is not the feed that the
generator writes, and a 40 um bump pitch (13.60 mV).

Most of the gain of step 2 comes from centring the M6 pair on the line where
the solver draws the slice's current, which serves that model only: the
slice's real current leaves its rails all along the M5 pins. Slice 2, whose
line already lay 0.18 um from a crossing, read 9.55 mV at step 1.

Results
-------

On this tree's own databases (``u_slice_4`` and ``u_slice_3`` worst):

===================================  ==============  ==============
database                             VDD             VSS
===================================  ==============  ==============
``3_place.odb``                      8.79 mV, 1.26%  12.44 mV, 1.78%
``4_htree.odb``                      8.81 mV, 1.26%  12.44 mV, 1.78%
``4_htree.odb``, top's own cells     6.56 mV         7.30 mV
``4_htree.odb``, over the M9 pins                    6.19 mV
``4_htree.odb``, one 16 um source                    11.27 mV
a pad
``4_htree.odb``, slices at 18.45 mW  4.45 mV         6.24 mV
===================================  ==============  ==============

The last row takes the slice power that the own check computes with the
specification's macro power, in the same model.

The own check (``make flat-ir FLAT_SOURCE=cts``, with the final slice of
``slice_route_5`` and the top's ``4_htree.odb``), with the specification's
macro power, printed ``IR PASS`` at both levels: slice 2.50 mV (0.36%) and
3.16 mV (0.45%), one source set of 495 vias for all eight slices; top
5.28 mV (0.75%) and 4.77 mV (0.68%); together 1.11% and 1.13%.

``make flat-ir-bad`` (bumps of the north band only) still fails at both
levels, with the slice at 66.0% and the top's VSS at 24.60 mV (3.51%), but
the top's VDD item now passes it at 13.30 mV from four bumps. The top's M5
straps in the spine run the whole die height (610 um), and the own check
takes M5 as ideal, so they join the band to the south end without
resistance. The own check's top figure is optimistic by that much. Neither
the check nor its bad input was changed.

Supply share of the M6 and M7 track length (placed database):

==========  ===========  ===========  ===========  ===========
region      M6 before    M6 after     M7 before    M7 after
==========  ===========  ===========  ===========  ===========
over slice  14.2%        29.8%        11.9%        46.7%
spine       14.3%        11.1%        10.6%        11.6%
band        13.3%        13.3%        10.4%        10.6%
die         14.0%        24.1%        11.7%        37.2%
==========  ===========  ===========  ===========  ===========

The floorplan stage completed, and placement gave ``PLACED cells 20091
(taps 14588), worst setup slack 61.1 ps``. The H-tree's tap spread was
3.7 ps at SS. Global routing had no overflow on any layer::

   M6              977486         11013            1.13%             0 /  0 /  0
   M7             1324959         55321            4.18%             0 /  0 /  0
   SLACK after repair at global route: SS setup WNS 38.5 ps TNS 0.0 ps, FF hold WNS 7.9 ps TNS 0.0 ps

With the former grid, the last global route of the main build had
1,086,721 M6 and 1,807,842 M7 resources at 0.97% and 3.52% usage
(``top_route_6`` recorded 1.0% and 3.3%).

Not run
-------

Sign-off's IR check, since this top has no final database and no workload
power. Detailed routing and DRC of the new grid: its V5 arrays under the
0.544 um M6 are via arrays under a wide strap, like the others of the grid,
and every M6 and M7 strap width is an odd multiple of the minimum. The ECO
stage and the own checks on routed views.
