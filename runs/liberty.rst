Liberty views against the macro
===============================

Fourth run
----------

Run ``liberty4`` compared the views of run ``route4`` (commit 831dd33), each written in a session with one
corner loaded. Every corner passes the limit of 3% or 5 ps. The worst clock-to-output difference is +10.47 ps
(+2.62%) at SS, +4.32 ps (+1.49%) at TT and +2.60 ps (+1.04%) at FF, all on scan outputs, and every setup and
hold arc agrees within 0.72 ps. The release run ``release1`` (commit de3bbc5) rebuilt the same views byte for
byte, and its ``make check-liberty`` passed at every corner with the same figures.

.. list-table:: Worst difference per arc class, ``liberty4``
   :header-rows: 1

   * - corner
     - setup
     - hold
     - clock-to-output, max
     - clock-to-output, min
   * - SS
     - -0.72 ps
     - +0.11 ps
     - -0.61 ps
     - +10.47 ps (+2.62%)
   * - TT
     - -0.59 ps
     - -0.13 ps
     - -0.39 ps
     - +4.32 ps (+1.49%)
   * - FF
     - -0.63 ps
     - -0.13 ps
     - -0.29 ps
     - +2.60 ps (+1.04%)

Third run
---------

Run ``liberty3`` compared the views of run ``route3`` (commit ac1bb63). Every corner passes: the worst
clock-to-output difference is +7.45 ps (+2.03%) at SS, +3.52 ps (+1.28%) at TT and +2.46 ps (+1.05%) at FF,
all on scan outputs, and every setup and hold arc agrees within 0.82 ps.

Second run
----------

Run ``liberty2`` compared the views of run ``route2`` (commit bd8b353) in the same way, after the port buffers
were put back beside their pins. Every corner passes.

.. list-table:: Worst difference per arc class
   :header-rows: 1

   * - corner
     - setup
     - hold
     - clock-to-output, max
     - clock-to-output, min
   * - SS
     - +0.99 ps
     - -0.13 ps
     - -0.49 ps
     - +5.99 ps (+1.49%)
   * - TT
     - -0.89 ps
     - +0.10 ps
     - -0.32 ps
     - +1.68 ps (+1.43%)
   * - FF
     - -0.94 ps
     - -0.09 ps
     - -0.21 ps
     - +2.20 ps (+0.86%)

The output arcs of ``route1`` were fast by up to 3.07% because placement and setup repair had pulled port
buffers up to 35 um from their pins, and the views index an output's load by the whole port net. The flow now
moves each port buffer beside its pin after global placement and again after the tree's repair, so the port
net is a few microns long. The worst arcs left are scan outputs.

First run
---------

Run ``liberty1`` compared every port arc of the views of run ``route1`` with the routed macro's own extracted
timing at each corner (2,648 arcs a corner), with the views' delay arcs taken with the 5% derate that the chip's
timer applies.

.. list-table:: Worst difference per arc class
   :header-rows: 1

   * - corner
     - setup
     - hold
     - clock-to-output, max
     - clock-to-output, min
   * - SS
     - -0.63 ps
     - -0.12 ps
     - -14.52 ps (-2.80%)
     - -14.00 ps (-3.07%), fails
   * - TT
     - +0.89 ps
     - -0.10 ps
     - -10.12 ps (-2.68%)
     - -9.60 ps (-2.89%)
   * - FF
     - -0.52 ps
     - -0.13 ps
     - -7.56 ps (-2.55%)
     - -7.22 ps (-2.76%)

The views index an output's load by the whole port net, including the macro's own wire from its output buffer to
the pin, while the chip's timer reads the table at its external load alone. Every output arc is therefore fast by
about 2.4 ps a femtofarad of that wire; ``res_out_data[42]``, whose buffer sits 35 um from the east edge (5.85 fF),
crosses the 3% limit at SS. Placing the output buffers at the pins, or writing the views with the port wire taken
out of the load index, would close it; neither is done. A copy of a view with one setup table scaled by 1.1 made
the check fail on that arc.
