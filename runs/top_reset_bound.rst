Bounds counted from the mean clock arrival
==========================================

Once the top's tree was built, port delays that count from the registers' mean
clock arrival moved by about 540 ps, and three bounds that ignore clock
latency broke.

In the layout flow's own mode, which leaves the scan controls free, the first
clock tree run missed by 312 ps from ``scan_en`` to the APB flops' scan
enables, which fell under the 779 ps bound of the core to APB crossing, and
then by 92.5 ps from ``core_rst_n`` through the synchronizer's test bypass.
Both paths run only in shift, so that mode gives them the shift enable's
twelve periods.

Core reset in the flat timing
-----------------------------

The first flat timing of the whole block missed setup by 255 ps in the
``func`` mode at SS, on 10 endpoints, all from ``core_rst_n``:

::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: u_apb.request_address[5]$_DFFE_PP_
      517.3  input external delay
      ...
     1007.3  data arrival time
      751.8  data required time (779.4 max_delay less setup)
     -255.5  slack (VIOLATED)

The reset's input delay was set against the mean clock arrival of the
registers, which the propagated tree puts at 517 ps. The bound of one period
with the clock latency ignored was therefore counted from 517 ps. The path
runs through the synchronizer's test-mode bypass, which synthesis merged with
the logic behind ``core_reset_early``, so case analysis on ``scan_mode`` does
not cut it.

An asynchronous edge keeps no phase to the registers' clock, so the bound now
counts from the port: both resets take ``-clock`` alone, without the
reference pin. The layout flow's own mode, which leaves ``scan_mode`` free,
gives the bypass the shift enable's twelve periods.

.. list-table::
   :header-rows: 1

   * - Flat ``func`` at SS
     - Before
     - After
   * - Setup WNS (ps)
     - -255.5
     - +30.7
   * - Setup TNS (ps)
     - -7,635
     - 0
   * - Hold WNS (ps)
     - +16.7
     - +21.8

Not checked here: whether the merged bypass logic meets the shift mode's
10 ns, which the shift runs report separately (+4,759 ps).
