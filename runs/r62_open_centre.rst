r62 Open centre in the middle row
=================================

In r53 the channels between the three macro rows held most of the overflow
(channel A 159,324 and channel B 171,245 weighted), and every signal between
the north row and the south centre had to turn along a channel to one of the
middle row's gaps. r62 keeps the middle row's end slots only, so that the
logic has one open centre between the north row's port 0 edges and the south
row's port 0 edges, and the four buffer banks' read and write pins face the
logic directly. The two macros taken from the middle row go to the south
row's inner slots, which the south centre no longer needs.

All runs use the RTL of commit e94f4fd (41,061 cells after synthesis), the
synthesis of r53, and run to global route. Runs a to g were made with 5 to 7
threads, so each stands for one draw of the placer. Record r30 found that
draws differ by up to about 20% in overflow.

.. list-table::
   :header-rows: 1

   * - run
     - change against r62a
     - overflow
     - placed WNS (ns)
     - routed WNS (ns)
   * - r53
     - previous floorplan (r32b settings)
     - 26,148
     - +0.45
     - -0.38
   * - r62a
     - middle row ``hist_bank0`` and ``code_table0``; south row
       ``hist_bank1``, ``build_scratch``, ``table_cache``, ``code_table1``;
       channel S 31 um
     - 20,773
     - +0.54
     - -0.32
   * - r62b
     - ``build_scratch`` in the middle row, both histogram banks in the
       south row
     - 22,653
     - +0.31
     - -0.78
   * - r62c
     - soft blockages in the north row's gaps and under the south row,
       packer lookup in a region of its own
     - 37,224
     - +0.22
     - -1.18
   * - r62d
     - r62c with channel A 51 um and channel B 92 um
     - 32,844
     - +0.30
     - -1.66
   * - r62e
     - soft blockage under the south row (channel S) only
     - 20,033
     - +0.41
     - -0.53
   * - r62f
     - packer lookup in a region of its own only
     - 26,383
     - +0.23
     - -0.64
   * - r62g
     - r62e with the lookup region
     - 24,651
     - +0.23
     - -1.29
   * - r62h
     - r62e with soft blockages over channels A and B beside the end
       columns, packer in the centre only
     - 21,822
     - +0.34
     - -0.49
   * - r62i
     - r62h without unit regions
     - 25,765
     - +0.25
     - -1.60
   * - r62j
     - r62e with routability-driven placement
     - 28,370
     - +0.31
     - -1.10
   * - r62k
     - r62e at a placement density of 0.60
     - 28,147
     - +0.26
     - -1.05

In r62a the open centre itself carries little overflow. What is left sits
where the end columns' channels open into the centre. ``make cuts`` read, at
the worst cuts:

.. code-block:: text

   channel S, cut worst at x 986.7: 110 signals (met1 63, met3 52)
        45  u_control -> u_control
        25  u_control.u_slave -> port ahb_hrdata,u_control,u_control.u_slave scan
   channel B, cut worst at x 1725.0: 267 signals (met1 170, met3 124)
       106  u_packer -> u_packer
        27  u_engine.u_header -> u_packer
   channel B, cut 1-2 at x 531.3: 168 signals (met1 118, met3 117)
        41  u_engine.u_builder -> u_engine.u_builder

The bus slave had settled in channel S under ``build_scratch`` and
``table_cache``, beside the bus pins, where the south row's port 1 read data
run. A soft blockage under the south row (r62e) moved it into gap 2-3 above
the pins and gave the lowest overflow of the series. The other keep-outs did
worse: with the north row's gaps closed the presence maps moved into the
channel ends (r62c), and with the channel ends closed the centre filled and
its logic spilled into the north row's gap 2-3 (r62h). Taking the packer's
lookup out of the packer's region cost 4,000 to 6,000 (r62f, r62g), and
neither routability-driven placement nor a lower density helped.

r62e is kept (commit 0a0438c). Its overflow lies at the four places where
channels A and B of the end columns open into the centre: the histogram
logic between the two histogram banks and ``hist_bank0``'s read data in the
west, and the packer between the code tables' port 0 edges in the east.
The route does not close at global route, so a detailed route of this
floorplan shows how much the router itself can settle (record r64).
