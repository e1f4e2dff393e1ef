Compositor: reaching the partition pins
=======================================

The first detailed route of the top ended with 3,119 markers, 2,637 of them within 0.1 um of the
partitions' north edge at y = 203.04 um, where every partition pin lies::

    Violations left: 1038 Short on M5, 618 Short on M6, 522 Lef58EolKeepOut on M6, ...
      79 at ( 267.83 202.96 ) - ( 269.24 203.05 ): more nets than tracks
      41 at ( 49.10 202.96 ) - ( 50.00 203.06 ): an obstruction takes the tracks

The partition's abstract blocks each layer it uses over its outline, so that the top reaches it only
at its pins. The writer drew those obstructions from y = -0.023 to 203.063 um, 23 nm past the
outline on every layer, and so over the pins, which are M5 shapes 84 nm tall at the edge. No wire
could reach a pin from the band above without crossing the obstruction. The view stage now clips the
obstructions to the outline after writing the abstract.

=========================  ==============  ===========================
Abstract                   Route markers   Markers at the partition edge
=========================  ==============  ===========================
as written                 3,119           2,637
obstructions clipped       328             0
=========================  ==============  ===========================

The 328 markers left all lay at the pin edge of the easternmost return-buffer macro (the record of
the register file columns follows them). Global routing reported no overflow in either run, so this
fault showed only in detailed routing.
