Compositor: power grid under the bumps
======================================

The top's bumps stand on M9, each rail's bumps 50 um apart (VDD on x = 25 + 50i um, VSS on
x = 50 + 50i um, rows every 50 um), and sign-off feeds the static drop analysis at three points
of each bump. The drop limit at the top is 2% of 0.7 V, 14 mV. Four grids were judged, each by an
IR-only sign-off run on the routed top.

The first grid drew a pair of M9 straps every 25 um from x = 6 um, so no bump point lay on a strap
of its rail and the check could not run. With the M9 straps moved under the bumps, M8 every 6 um
instead of 20 um and the M7 VSS straps restored, the drop fell to 2.55% (VDD) and 3.13% (VSS).
Those VSS straps had been dropped by the grid generator in all but 7 places, because it takes a
strap's offset as its centre, so the first strap of each pair reached 40 nm into a reserved M7
band. The current that sign-off's solver left on each segment then showed where the rest went:

* A partition's current is drawn at the middle of each of its M6 supply pins. With M7 straps
  only in every fourth band period, it ran up to 7 um along the 0.288 um pin from the nearest M7
  strap, about 9 mV at ``u_plane1``.
* The band above the top bump row (y = 231 to 263 um) draws its current along M9, and the path
  from the worst VSS cell beside the return buffer lost 8.6 mV on M9 alone.

M9 straps every 5 um, alternating between the rails, took VDD to 2.38% and VSS to 2.85%. The grid
now also puts an M7 strap pair in every band period, 1.9 um wide M8 straps every 6 um and 1.9 um
M9 straps. M8 and M9 shapes may be at most 2 um wide by the kit's rules, and the grid generator
dropped every second strap of a group of same-rail M9 straps set 3 um apart, so the mesh is made
denser rather than wider. The top's signals used under 2% of the M7 tracks before the M7 straps
were added.

=====================================================  ===========  ===========
Grid                                                   VDD drop     VSS drop
=====================================================  ===========  ===========
M9 pair every 25 um off the bumps, M8 every 20 um      n/a          n/a
M9 under the bumps, M8 every 6 um, M7 VSS restored     2.55 %       3.13 %
M9 alternating every 5 um                              2.38 %       2.85 %
M7 in every period, M8 and M9 straps 1.9 um wide       1.44 %       1.65 %
=====================================================  ===========  ===========

With the last grid the worst points lie at the return-buffer register files, 10.1 mV on VDD and
11.5 mV on VSS. The top's setup slack in the flow's own timing fell from +36 to +28 ps at SS with
the denser M7, and routing stayed clean. The analysis is static at TT with the power of the bench's workload (0.30 W in all), and takes
each partition's power from its own sign-off run.
