Static drop in the macro
========================

The macro's share of the 2% static drop is 0.6% per rail. Run ``ir1`` (M5 straps of 0.312 um every 5.4 um,
M6 straps every 10.8 um) left 0.73% on VDD and 0.69% on VSS, with every SRAM counted at 3 mW. The drop rose
from under 1 mV beside an M6 strap to about 5 mV midway between two, and peaked at the model SRAM and at clock
buffers in the middle of the band. Each run below is ``signoff run signoff/gcal.toml --only ir`` on a routed
layout, with the power of the sustained workload (208 mW in all, SRAMs included).

.. list-table::
   :header-rows: 1

   * - run
     - grid change
     - VDD
     - VSS
     - worst place
   * - ``ir1``
     - M5 0.312 um every 5.4 um, M6 every 10.8 um
     - 0.73%
     - 0.69%
     - model SRAM, clock buffers midway between M6 straps
   * - ``ir2``
     - M6 every 5.4 um
     - 0.64%
     - 0.63%
     - top row of the SRAM pin channels at x = 112 and 306 um
   * - ``ir3``
     - as ``ir2``, M6 offset 0, so the last pair lies inside the core
     - 0.60%
     - 0.58%
     - top row of the pin channels at x = 189 um
   * - ``ir4``
     - as ``ir3``, M5 0.216 um every 2.7 um
     - 0.37%
     - 0.36%
     - SRAM clock buffer in the top row at x = 70 um (VDD), clock buffer beside the broadcast SRAM (VSS)
   * - ``signoff3``
     - as ``ir4``, M5 0.312 um, no SRAM vias at the supply bars' ends
     - 0.37%
     - 0.37%
     - 

Run ``ir2`` (commit 325506e, eight threads) moved the peak to the top row of the 6 um pin
channels between facing SRAMs, where the SRAM clock buffers and one branch buffer of the tree sit. The last
VSS strap of that grid lay outside the core and was dropped, and the last VDD strap did not reach the channel's
M5 strap, so the channel's top was fed from the M6 pair 5 um below. ``ir3`` set the M6 offset so that the
last pair fits inside the core's top edge, which brought VDD to the limit and no further. What remained was
in the M1 and M2 rails, which are 18 nm wide and carried current up to 2.7 um to the nearest M5 strap.
``ir4`` halved the M5 pitch with straps of 0.216 um (the kit allows 0.12, 0.216 and 0.312 um on M5), which
adds 38% of M5 metal and halves the rail length; the drop fell to 0.37% and 0.36%.

``ir3`` and ``ir4`` were laid out in scratch checkouts; ``ir4`` routed with no violation and +29.7 ps of
setup slack at SS, and its settings were committed as ``route2``. The pair's DRC then showed that the
0.216 um straps met the SRAMs' supply bars with vias as tall as the bars, which the kit's deck forbids, so
``route3`` widened the straps to 0.312 um at the same pitch and dropped the vias at the bars' ends. Its whole
sign-off run ``signoff3`` gives the figures that count: 0.37% on both rails.
