.. ---------------------------------------------------------------------------
.. port_figures.rst  Run record: command and counter figures at the ports
.. ---------------------------------------------------------------------------

=======================================================
Run record: command and counter figures at the ports
=======================================================

This record gives where the figures of the interface specification's sections
3.1, 5.2, 7 and 8 (and the design plan's sections 4.1, 5.2 and 11.6) come
from. The RTL is that of commit 4483e21, whose ``rtl/`` is unchanged since
release 1.1's commit d243b12. Nothing in ``rtl/``, ``tb/`` or ``model/`` was
changed for them.

1. Simulation
=============

The bench (``tb/pau_tb.sv`` with ``model/pau_ref.sv``, the SRAM and clock-gate
models of ``model/``) was built with Verilator 5.046 (``--binary --timing``)
in a scratch folder, and run with its own port trace (``+trace_from=0
+trace_to=10000000``). For the command figures a monitor was bound into the
bench for these runs only; it is not part of the repository, and its whole
text is::

    module mon;
      always @(posedge pau_tb.clk)
        if (pau_tb.cycle >= pau_tb.trace_from && pau_tb.cycle <= pau_tb.trace_to)
          $display("SW %0d busy %b clearing %b draining %b state %0d inflight_idle %b%b%b%b%b",
            pau_tb.cycle, pau_tb.dut.u_sweeper.busy, pau_tb.dut.u_sweeper.clearing,
            pau_tb.dut.u_sweeper.draining, pau_tb.dut.u_sweeper.state,
            pau_tb.dut.u_sweeper.ingress_idle, pau_tb.dut.u_sweeper.crossbar_idle,
            &pau_tb.dut.u_sweeper.bank_idle, pau_tb.dut.u_sweeper.compact_idle,
            pau_tb.dut.u_sweeper.egress_idle);
    endmodule
    bind pau_tb mon u_mon();

The runs were the bench's ``commands`` (seeds 4 and 12), ``resets`` (seeds 6
and 10), ``drops`` (seed 5), ``minmode`` (seed 11) and ``backpressure`` (seed
3) runs of the base revision; each ended with ``errors=0``. The traces were read
by a short script in the same scratch folder. The final revision was not run
for these figures; the sweeper, the ingress and the egress are the same in
both revisions.

.. table:: Figures read from the traces

   ======================================  ==========================================  =================
   Figure                                  Read as                                     Value
   ======================================  ==========================================  =================
   End of a DRAIN                          edges from the last egress transfer to the  12, in all 10
                                           first edge at which ``req_ready`` is 1      DRAINs that ended
   CLEAR with nothing in flight            cycles of STATUS.BUSY at 1                  267, in all 63
   CLEAR from the quiescent point          cycles from the sweeper's leaving QUIESCE   259
                                           to the fall of BUSY
   ======================================  ==========================================  =================

Two more DRAINs were ended by a core reset (``resets`` runs) and are not
counted. The CLEARs with nothing in flight were those at which every unit's
idle flag had been high for the 12 cycles before and no request transferred.
Each of them came with ``req_ready`` already 0 (after a core reset), so the
figure was read on STATUS.BUSY. In the CLEARs with the array valid, which all
followed traffic, ``req_ready`` was 0 for exactly as many cycles as BUSY was
1 (297, 312 and 431 cycles); the specification's 267 for ``req_ready`` rests
on that equality. The CONFIG and VERTEX_BASE writes with nothing in flight
held ``req_ready`` at 0 for 9 or 10 cycles, and those after traffic rose 13
edges after the last egress transfer.

2. Read from the RTL
====================

- **Counters** (``pau_ingress``, ``pau_egress``, ``pau_regs``). An ingress
  transfer at edge 0 loads the lane's kept bit at edge 0, the kept count at
  edge 1, the registered step at edge 2 and UPDATE_COUNT at edge 3. An egress
  transfer at edge 0 loads ``winner_sent`` at edge 0, the step at edge 1 and
  WINNER_COUNT at edge 2.
- **Merge window** (design plan, sections 2.2 and 2.4). An uncontended update
  is read at edge 4, and an entry leaves the match set in the cycle in which
  its read issues.
- **Bank order** (design plan, sections 2.3 and 2.4). The crossbar grants each
  bank its oldest entry, the merge buffer keeps its entries in age order and
  the port scheduler reads the oldest entry first.
- **Clock ranges** (design plan, section 5.2). The core acknowledges a request
  at most four ``clk`` edges after the ``pclk`` edge that raised it; the
  five-cycle access phase and the ``presetn`` minimum need that acknowledge
  within one ``pclk`` period. The bound of 4.5 ``clk`` periods leaves half a
  period for the register delays. Frequencies above 900 MHz and 100 MHz are
  not timed by the block's constraints.
- **One egress lane held.** A bank whose winner queue is full issues no read,
  so its credits stop returning and its requests stay in the ingress lane
  buffers; with destinations spread over all banks, every lane buffer then
  holds such requests and ``req_ready`` stays 0 on every lane. This was not
  simulated here.
