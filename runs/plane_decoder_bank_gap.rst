Plane decoder: stacked banks
============================

The first detailed route of the partition ended with four M4 spacing violations that the router
could not close, one in each bank column, all at y = 84.00 um where the upper bank abuts the lower
one::

    Violations left: 4 Metal Spacing on M4.
      1 at ( 16.70 84.00 ) - ( 16.72 84.05 ): pins or wires hemmed in by obstructions or supply wires
    [WARNING DRT-9934] 4 pins can be entered only through a routing blockage or too near one
    (first: g_bank\[1\].u_bank.u_macro/rd_out[0]).

The lowest pin of a bank (``rd_out[0]``) lies 48 nm above its edge, and the bank below blocks M1 to
M4 up to that edge, so a wire into the pin is always too near the lower bank's obstruction. The
floorplan now leaves 0.48 um (ten M4 tracks) between the stacked banks, which keeps every pin on its
track.

======================  ==============  ==============
Floorplan               Route markers   Setup WNS (SS)
======================  ==============  ==============
banks abutting          4               +65.3 ps (GR)
banks 0.48 um apart     0               +76.6 ps (RC)
======================  ==============  ==============

GR is the slack on global routes, RC on extracted wires. Global routing had no overflow in either
run.
