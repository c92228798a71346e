First synthesis
===============

The first synthesis of the whole RTL, with the window at 16 lags, gave 115,779
instances, 31,899 of them flip-flops, and 21,916 um2 of cells. That is 2.3 times
the planned 50,000 instances. At 52% utilization the core came out 411.9 by
102.6 um instead of the plan's 306 by 77 um. Per lane, a quick synthesis of each
unit gave about 11,300 cells for the estimator lane, 4,300 for the correlator,
3,400 for the FIFO, 3,500 for stream timing and 1,700 for the accumulator. The
plan had counted about half as many flip-flops as the correlators' delay lines,
the FIFO words and the kept passes need.

Placed timing was not usable at first. The clock multiplexer was written as an
``assign``, and synthesis gave it a glitch-free form with a third term, through
which ``scan_clk`` reached every register in every mode:

.. code-block:: text

   scan_clk  WNS -847 ps   clk_smp  WNS -775 ps   (TNS in the millions)

The multiplexer is now built from two kit cells (an inverter and an AO22), so
case analysis selects one clock. With that change placed ``clk_core`` missed by
234.6 ps on the ratio product and total of stream timing and in the offset
estimator, which the RTL owners then pipelined.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS before (ps)
     - WNS after the multiplexer fix (ps)
   * - ``clk_core``
     - -775 and worse
     - -234.6
   * - ``clk_smp``
     - -775
     - +215.8
   * - ``pclk``
     - -847
     - +1,242

The window was then set to 8 lags, the value nearest the planned size, which
took about 10,000 instances off the estimator lanes.
