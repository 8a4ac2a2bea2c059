002: Crossing bounds lost at the scan swap
==========================================

The first placement of the real RTL missed setup by 1.417 ns. The worst
paths ran between the two clocks as ordinary clk and ring_clk paths, with a
2.5 ns window between edges 80 ns and 82.5 ns::

    Startpoint: u_cdc.control_holding[119]$_DFFE_PP_ (ring_clk)
    Endpoint: u_status.discarded_count[12]$_DFF_PP0_ (clk)
    Path Group: clk
    -1.417   slack (VIOLATED)
    Startpoint: u_cdc.core_ready$_DFF_PP0_ (clk)
    Endpoint: u_ring.ring_out_data[17]$_DFF_PP0_ (ring_clk)
    -0.908   slack (VIOLATED)

The floorplan log showed the cause::

    [WARNING STA-3294] set_max_delay -from {instance u_cdc.control_holding[0]$_DFFE_PP_ ...}
    -to {clock clk} is dropped: instance u_cdc.control_holding[9]$_DFFE_PP_ is gone

The scan swap replaces each flop by a new instance of the same name, and the
timer drops every exception that named the old one, so the flow carried on
without the crossing bounds. The swap now reads the constraints again, which
finds the new flops by the same names. The timing summary also checks that
nothing is left unconstrained but the two asynchronous resets.

.. list-table::
   :header-rows: 1

   * - run
     - WNS
     - TNS
     - exceptions in the placed SDC
   * - before
     - -1.417 ns
     - -177.36 ns
     - 2 of 20
   * - after
     - +0.508 ns
     - 0
     - 20 of 20

The same run showed 3,656 scan enable pins unconstrained, because scan_en
and test_mode were bounded by a maximum delay alone. They now have an input
delay on clk, and a bound where they reach ring_clk flops.
