res_tready registered at the port
=================================

The whole sign-off run on ``7b143c0`` met setup everywhere but on one input.
Fourteen endpoints in the functional and capture modes at SS failed from
``res_tready``:

.. code-block:: text

   setup/func/SS     -0.0172 ns, res_tready to u_result.beat[6]$_DFFE_PP_/D
   setup/capture/SS  -0.0172 ns, res_tready to u_result.beat[6]$_DFFE_PP_/D

The port has 500 ps of the cycle for its input delay. Behind it the result
stream used ``res_tready`` in the enable of its 64 beat registers and its two
state registers, so the pin fanned out through a buffer tree, and the hold
repair had put two hold cells on the port as well. The run before, with less
hold repair, had missed by 3.1 ps on the same path, so the path was too long by
structure and not by one repair.

We changed the RTL at that cause, with this report as the reason for a change
after freeze. ``res_tready`` now loads one register. The two beats of a packet
stand in two entries, and every cycle the handshake of the cycle before, seen
through that register and a registered copy of ``res_tvalid``, clears the entry
that was shown. The outputs come from registers through one multiplexer, and the
stream still moves one beat a cycle. At the ports the stream behaves exactly as
before, so the bench's 12 runs passed unchanged and the two-stream latency
stayed at 111 cycles.

The flow from synthesis to the final database took 6 minutes, and the sign-off
command's ``slack``, ``electrical`` and ``routing`` checks then passed on commit
``60e1f63``:

.. code-block:: text

   setup/func/SS         0.050043 ns, u_offset.step[3]$_SDFF_PP0_/QN to u_offset.total[37]$_DFFE_PP_/D
   setup/func/TT         0.29897 ns, res_tready to u_result.ready_seen$_SDFF_PP0_/D
   output_setup/func/SS  0.15555 ns, u_result.ready_seen$_SDFF_PP0_/QN to res_tdata[61]
   hold/func/FF          0.006984 ns, u_lane3.u_accum.running$_SDFFE_PP0P_/QN to u_lane3.u_accum.segment[1]$_SDFFE_PP0P_/SI
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``7b143c0``
     - ``60e1f63``
   * - Setup at SS, functional and capture
     - -17.2 ps, 14 endpoints
     - +50.0 ps
   * - Worst path at SS
     - ``res_tready`` to ``u_result.beat[6]``
     - ``u_offset.step[3]`` to ``u_offset.total[37]``
   * - Output setup at SS, ``res_tdata``
     - met
     - +155.6 ps
   * - Hold, worst corner
     - +6.8 ps
     - +7.0 ps
   * - Electrical
     - 10 scan enable pins over the slew limit
     - 19 of 19

The output path of ``res_tdata`` now passes a multiplexer after the entry
registers and keeps 155.6 ps at SS. The other checks of the sign-off command
were not run on this layout. They run in the whole run that follows.
