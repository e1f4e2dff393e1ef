Compositor: register file pin columns
=====================================

With the partition pins reachable, the top's markers all lay along one pin column of the return
buffer: the west edge of ``g_macro[3]`` at x = 341.77 um, pins entered with M4 end-of-line and cut
spacing faults::

    Violations left: 168 Metal Spacing on M4, 72 Short on M4, 52 Lef58EolKeepOut on M4, ...
      22 at ( 341.76 241.92 ) - ( 341.87 243.26 ): pins or wires hemmed in by obstructions or supply wires

The four 128x64 macros have their pins in one column 24 nm wide at one edge, 144 nm apart, and M4
supply stripes that start 48 nm inside the edge in line with some pins. The pin column of
``g_macro[3]`` lay 6 nm from an M5 track, so the router entered its pins by vias whose metal reached
the stripes and the neighbouring pins. The column of ``g_macro[1]``, 22 nm from a track, routed
clean. Moving each column midway between M5 tracks left six markers: the inner pair no longer
abutted (an 8 nm gap between their obstructions), and pins of ``g_macro[3]`` still met a stripe.
With the inner pair moved as one, two pins of ``g_macro[3]`` still shorted to its M4 supply stripe.
The floorplan now moves the abutted inner pair as one, to 20 and 28 nm from the nearest M5 track,
and stands each outer macro a whole number of 0.144 um periods (four M3 and three M5 pitches) from
the inner macro of its orientation, so that it meets every track as that one does. The channels grow
from 10.000 to 10.064 um.

=====================================  ==============
Register file columns                  Route markers
=====================================  ==============
as planned (6 nm from a track)         328
each midway between M5 tracks          6
inner pair moved as one                6
inner pair's track period for all      0
=====================================  ==============

Setup slack on extracted wires after routing was +105 ps at SS and hold +9.2 ps at FF, in the flow's
own timing, before sign-off.
