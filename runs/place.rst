Placement timing
================

Run ``place1`` took the first complete RTL through synthesis, floorplan, power grid, scan swap, placement and
scan stitch with no setup repair after placement. Worst setup slack was -248.2 ps and TNS -136.8 ns at SS. The
worst endpoints were the visibility word registers behind the SRAM outputs, the result chain's fan-out of
``res_in_valid`` and the load port's ``owned`` enable (16 levels, 1,050 ps)::

    u_visbuf.word[826]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  677.43  925.58 -248.15 (VIOLATED)
    u_visbuf.word[796]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  689.71  874.97 -185.26 (VIOLATED)
    u_load.x_word[51]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  688.06  859.98 -171.92 (VIOLATED)

Each is an unbuffered net of high fan-out or a cell left at its smallest size, so the placement stage now runs
the timing repair after global placement. Run ``place2`` met setup with +33.4 ps, every class positive.

.. list-table::
   :header-rows: 1

   * - class
     - worst path
     - levels
     - slack (ps)
   * - stream
     - result forward register to ``res_out_data``
     - 5
     - +46.0
   * - SRAM read
     - SRAM 12 output to visibility word register
     - 6
     - +117.0
   * - lane
     - ``ri_sum_q`` to ``term_im``
     - 15
     - +35.5
   * - update
     - ``vector_real_q`` to ``vector_value_q``
     - 18
     - +48.9
   * - control
     - sequencer ``d0_lane`` to ``d1_d``
     - 18
     - +53.9

The specification's aim for the trial netlist (placed setup slack no worse than -37 ps) is met with ideal clocks.
The clock tree and routing have not run, so this margin is not yet a sign-off figure.
