Testbench against the first RTL
===============================

The first run of the eight testbench runs (``signoff run --only bench``) failed seven of them. In each, the first
owned channel after a configuration that changed COPIES gave no result and was not counted::

    ERROR 14514.730 ns core cycle 19615: res_out: expected chan 1001 ant 0 ... (case rand0), seen chan 1004 ant 0

The load port rebuilds its ownership tables in 96 cycles after COPIES changes and captures nothing meanwhile, but
STATUS.CAPTURE already read 1, and the testbench starts the stream when it does. STATUS.CAPTURE now rises only
once the tables match the taken COPIES. After the fix all eight runs passed, and the workload run printed
``FIGURE iteration_cycles 1052`` and ``FIGURE channel_overhead_cycles 164``.
