top-02: reset inputs of the cluster
===================================

top-01 passed timing but the constraint check found ``rst_n`` and ``presetn`` without an input
delay. Giving ``rst_n`` half the period as input delay, like the other static inputs, broke its
one-period delay limit on the asynchronous assertion path through the reset synchronizer::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_count.count_q[12][5]$_SDFFE_PP0P_
    -339.0   slack (VIOLATED)

Both reset inputs now have an input delay of 0, and their ``set_max_delay`` bound counts from the
port. The run then met setup with +4.2 ps (``u_chan7`` to ``g_relay[7].u_up``) and hold with +49.6 ps
on ideal clocks.

Open: the constraint check still reports ``ch*_wr_data[287:286]`` as unconstrained endpoints.
These bits are tied to 0 inside the partition, and its timing view has no arc for them.
