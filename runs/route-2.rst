Route 2: buffers on the ports
=============================

Route 2 ran ``buffer_ports`` before the clock tree (194 input and 76
output buffers) and a buffer by name on ``scan_en`` and ``scan_mode``. The
sign-off timing groups still failed ``port_buffers``, now on six ports:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 127 s
           fail port_buffers: 6 ports meet logic with no buffer or pad between:
           scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 1 more
   PASS  slack        42 of 42 items passed, 128 s
   PASS  clocks       16 of 16 items passed, 252 s
   figures: period_ns=7.25 setup_slack_ns=0.25431 hold_slack_ns=0.053062

Each ``scan_out`` is driven by the AND of ``scan_mode`` and the chain's last
flop. Case analysis holds ``scan_mode`` at 0 in the functional mode, so the
output is constant there and ``buffer_ports`` passed over it, although it
switches in the shift mode. Route 3 inserts the buffer on every
``scan_out`` by name as well.

.. list-table::
   :header-rows: 1

   * - Measure
     - Route 1
     - Route 2
   * - Ports without a buffer (sign-off)
     - 58
     - 6
   * - Setup slack, sign-off (ns)
     - 0.314
     - 0.254
   * - Hold slack, sign-off (ns)
     - 0.026
     - 0.053
