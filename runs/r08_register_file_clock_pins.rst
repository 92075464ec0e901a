r08: register file clock pins during the lane's clock tree
=========================================================

The first clock tree of the lane took the 16 clock pins of the register files
off their nets while the tree was built and put them back afterwards, so that
the tree builder would not give the macros a tree of their own. In the lane
every register file pin is already behind a clock gate of its own bank
(``u_read_gate`` and ``u_write_gate``), which clocks nothing else, so the
builder found those gates with no sink and skipped their nets::

   [INFO CTS-0011]  Clock net "clk" for macros has 42 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 163 sinks.
   [WARNING CTS-0041] Net "u_state.g_bank\[3\].read_clk" has 0 sinks. Skipping...

Once the pins were back, each ``ICGx2`` drove two macro clock pins (25 fF
each) and the wire between them with no buffer. The slew at the gate's output
was 333 ps, and the register files were clocked at about 600 ps against about
270 ps for the flops::

   122.9         network latency u_update.g_covariance_product[0]...z[19]$_DFF_P_/CLK
          635.3 network latency u_state.g_bank[2].u_low/rclk

Both the write data into the macros and the read data out of them then failed,
before any repair.

The pins now stay on their gates' nets. The builder gives each such net a
buffer of its own and balances it with the register tree, and the register
files are clocked at a mean of 273 ps at the slow corner against 272 ps for the
flops (r09). Note that the builder still puts the 42 clock gates on a tree
apart from the 163 ungated flops (the ``macros`` line above), but it balances
the two within the skew given below.

.. list-table:: Lane after the tree, before timing repair
   :header-rows: 1

   * - Run
     - Register file pins
     - Setup WNS (slow)
     - Hold WNS (slow / fast)
     - Latency, slow (flops / macros)
   * - r08
     - off their gates while the tree was built
     - -139.2 ps
     - -301.5 / -195.2 ps
     - about 270 / 597 ps
   * - r09
     - left on their gates
     - -42.6 ps
     - -35.2 / -27.8 ps
     - 272 / 273 ps (mean)

The run was stopped in setup repair. Nothing after the tree was judged.
