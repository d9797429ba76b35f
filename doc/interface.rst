.. ---------------------------------------------------------------------------
.. interface.rst  Ports, registers and behaviour seen at the pins
.. ---------------------------------------------------------------------------

=====================================
Chudleigh-PAU interface specification
=====================================

1. Function
===========

Chudleigh-PAU holds the parent words of the 8,192 vertices of one slice of the
resident vertex window and applies update requests to them. An update carries a
destination vertex and a candidate parent. It is applied as a compare-and-set on
the stored word of its vertex. An update that wins writes its candidate and is
sent out on the egress lanes as a winner. In the base revision an update wins
when the stored word is all ones (unvisited). In the final revision the
atomic-min mode can be selected by register, and an update then wins when its
candidate is below the stored word (unsigned).

Everything in this document holds for both revisions unless a paragraph names
one. Numbers are decimal unless written with ``0x``.

2. Ports
========

The ports are listed in the following table. Lane ``i`` of a bus occupies bits
``[32i+31:32i]``. Every input is sampled on the rising edge of its clock.

.. table:: Ports

   ======================  ====  =====  ======  ===============================================
   Port                    Dir   Width  Clock   Function
   ======================  ====  =====  ======  ===============================================
   ``clk``                 in    1      .       Core clock, 900 MHz
   ``rst_n``               in    1      async   Core reset, active low
   ``req_valid``           in    8      clk     Ingress lane valid
   ``req_vertex``          in    256    clk     Ingress destination vertex, 32 bits a lane
   ``req_parent``          in    256    clk     Ingress candidate parent, 32 bits a lane
   ``req_ready``           out   8      clk     Ingress lane ready, from a flip-flop
   ``out_valid``           out   4      clk     Egress lane valid, from a flip-flop
   ``out_vertex``          out   128    clk     Egress vertex, 32 bits a lane
   ``out_parent``          out   128    clk     Egress parent word, 32 bits a lane
   ``out_ready``           in    4      clk     Egress lane ready
   ``pclk``                in    1      .       APB clock, 100 MHz, asynchronous to ``clk``
   ``presetn``             in    1      async   APB reset, active low
   ``psel``                in    1      pclk    APB select
   ``penable``             in    1      pclk    APB enable
   ``pwrite``              in    1      pclk    APB write
   ``paddr``               in    12     pclk    APB byte address
   ``pwdata``              in    32     pclk    APB write data
   ``prdata``              out   32     pclk    APB read data
   ``pready``              out   1      pclk    APB ready
   ``pslverr``             out   1      pclk    APB error response
   ``scan_en``             in    1      .       Scan shift enable, 0 in functional mode
   ``test_mode``           in    1      .       Test mode, 0 in functional mode
   ``scan_in``             in    16     .       Scan chain inputs
   ``scan_out``            out   16     .       Scan chain outputs
   ======================  ====  =====  ======  ===============================================

No combinational path runs from an input port to an output port. In functional
mode ``scan_en`` and ``test_mode`` must be 0, and ``scan_in`` is ignored.

3. Clocks and resets
====================

3.1 Clocks
----------

``clk`` runs the whole datapath and the registers. ``pclk`` runs only the APB
bridge. The two clocks are asynchronous, and ``clk`` must run whenever
``pclk`` runs. This specification holds with ``clk`` at up to 900 MHz and
``pclk`` at up to 100 MHz, while one ``pclk`` period lasts at least 4.5
``clk`` periods. An APB access phase then lasts five ``pclk`` cycles.

3.2 Resets
----------

Both resets are asserted and released asynchronously at the pins. Each passes a
two-stage synchronizer in its own clock domain, and the logic behind it is reset
synchronously. The minimum lengths below cover the synchronizer and one cycle of
reset for every register. The core side of the APB handshake has no reset. It
follows the bridge's request, so a core reset need not outlast an APB access,
and the handshake settles once ``presetn`` has been applied. Both resets must
therefore be applied at power-up, with both clocks running.

.. table:: Resets

   ============  ===========================  =====================================================
   Reset         Minimum length (low)         Clears
   ============  ===========================  =====================================================
   ``rst_n``     4 ``clk`` cycles             ingress, crossbar, banks, egress, sweeper, registers;
                                              the parent array becomes invalid
   ``presetn``   4 ``pclk`` cycles, with      APB bridge only; the registers keep their values
                 ``clk`` running
   ============  ===========================  =====================================================

A reset of one domain alone leaves the other domain running. The resets may be
asserted together or in either order.

3.3 Core reset (``rst_n``)
--------------------------

The ports of the core take the synchronized reset one cycle before the rest of
the core and leave it one cycle after. ``req_ready`` and ``out_valid`` are
therefore 0 in every cycle in which the logic behind them is in reset. Counted
in rising edges of ``clk``, a transfer can still complete at the first three
edges after ``rst_n`` falls. ``req_ready`` and ``out_valid`` are 0 from the
fourth edge after the fall to the fifth edge after the rise. The synchronizer
can add one edge at each end when ``rst_n`` changes close to an edge.

- Every update in flight is discarded, including winners that have not left the
  egress ports. Some of these updates may already have written the parent
  array, so the array contents are undefined after a core reset.
- After a core reset STATUS.ARRAY_VALID is 0, and ``req_ready`` stays 0 until a
  CLEAR command has completed. A request offered before then waits at the port.
- All registers take their reset values (section 7). The sticky status bits and
  the counters read 0.
- An APB access that reaches the core while it is in reset ends with PSLVERR
  and read data 0, and has no effect. An access that the core had already
  performed before the reset took effect ends normally.
- The first ingress transfer after a core reset can only follow a CLEAR. The
  first APB access after a core reset is performed normally.

3.4 APB reset (``presetn``)
---------------------------

- While the bridge is in reset, ``pready``, ``pslverr`` and ``prdata`` are 0,
  and no access completes. Counted in rising edges of ``pclk``, this holds from
  the fourth edge after ``presetn`` falls to the third edge after it rises, with
  one more edge at each end when ``presetn`` changes close to an edge.
- An access that had been passed to the core before the reset took effect may
  or may not be performed. Its response is lost. The order is free.
- After the release, the bridge starts a transfer on the first ``pclk`` edge at
  which it sees ``psel`` and ``penable`` high together, so an access whose
  setup and access phases began during or right after the reset is performed,
  not lost. Its completion waits until the core has finished any access left
  over from before the reset.
- The core, the parent array and every register keep their state.

4. Ingress
==========

4.1 Handshake
-------------

Lane ``i`` transfers a request on a rising edge of ``clk`` at which
``req_valid[i]`` and ``req_ready[i]`` are both 1. ``req_ready`` depends on no
input of the same cycle. A lane accepts one request per cycle while it has a
free entry in its two-entry buffer, so every lane can transfer in every cycle
when nothing downstream is blocked. ``req_ready`` is 0 while a command holds
the ingress closed (section 8.1) and while STATUS.ARRAY_VALID is 0. A request is not required to
stay valid after it has been offered, and ``req_ready`` may fall while
``req_valid`` is 1.

4.2 Acceptance order
--------------------

The acceptance order of requests is the order of their transfer edges, and
within one edge the order of their lanes, lane 0 first. Every update to one
vertex is applied in acceptance order.

4.3 Requests that are dropped
-----------------------------

A transferred request is checked in the cycle after its transfer and dropped,
with no effect on the parent array, the egress or the counters, when one of the
following holds. Each kind sets its own sticky bit in STATUS.

.. table:: Ingress drop rules

   =================================================  =====================
   Condition                                          Sticky bit
   =================================================  =====================
   ``vertex[31:13]`` differs from VERTEX_BASE[31:13]  STATUS.WINDOW_MISS
   candidate parent is ``0xFFFF_FFFF``                STATUS.PARENT_ONES
   =================================================  =====================

When both hold, the request sets both bits. The local index of a kept request
is ``vertex[12:0]``.

5. Updates
==========

5.1 Compare-and-set
-------------------

Each vertex has one 32-bit word, all ones meaning unvisited. An update
``(v, p)`` applied to the stored word ``w`` wins under the rule of the mode:

.. table:: Winner rule

   ============================  ======================  ==================
   Mode                          Wins when               Word after a win
   ============================  ======================  ==================
   Base (MIN_MODE = 0)           ``w = 0xFFFF_FFFF``     ``p``
   Atomic-min (MIN_MODE = 1)     ``p < w`` (unsigned)    ``p``
   ============================  ======================  ==================

A winner writes ``p`` and is sent out as the pair
``(VERTEX_BASE[31:13] concatenated with v[12:0], p)``. A losing update writes
nothing and sends nothing.

5.2 Merging
-----------

An update can meet an earlier update to the same vertex that is still waiting
in its bank. It is then merged and counted in MERGE_COUNT. An update accepted
while no other update or winner of its bank is waiting or in flight is read at
the fourth edge after its acceptance, and no later update merges with it after
that. In base mode the
later update is dropped, because it would lose. In atomic-min mode the waiting
update keeps the smaller of the two candidates, and on a tie the earlier one.
Whether an update merges or is applied on its own depends on timing, so the
outcome is given below in terms that hold for both.

5.3 Outcome where requests meet
-------------------------------

The following table gives the outcome wherever requests can meet on one vertex,
row or bank. The vertices ``v`` and ``v ^ 0x10`` share one row of one bank.

.. table:: Outcome of meeting requests

   =============================================  ====================================================================
   Case                                           Outcome
   =============================================  ====================================================================
   Several updates to vertex ``v``, base mode     The first in acceptance order wins if ``v`` is unvisited, and every
                                                  later one loses, whether merged or applied. Exactly one winner for
                                                  ``v`` between two CLEARs.
   Several updates to ``v``, atomic-min mode      The stored word ends at the minimum of its starting value and every
                                                  accepted candidate. A candidate can win only if it is below the
                                                  starting word and below every candidate accepted before it for
                                                  ``v``. The smallest candidate wins if it is below the starting word.
                                                  A candidate with a later, smaller one may or may not be sent. The
                                                  winners of ``v`` leave in the order they were applied, so their
                                                  candidates strictly decrease.
   Updates to both halves of one row              Independent: each half follows the rules above, and neither half's
                                                  write changes the other's word.
   An update to a row whose write is pending      Sees the pending write, as if the earlier update had completed.
   Updates to different vertices of one bank      Independent. A bank applies its updates in acceptance order, and a
                                                  merged update in the place of the update that it joined. Their
                                                  winners leave in the order applied.
   Updates to different banks                     Independent. The order of their winners is free.
   Updates in the same cycle on several lanes     As above, in acceptance order (lane 0 first).
   =============================================  ====================================================================

Every winner leaves the egress exactly once, and no update is lost or applied
twice.

6. Egress
=========

6.1 Handshake and lanes
-----------------------

Lane ``j`` transfers a word on a rising edge of ``clk`` at which
``out_valid[j]`` and ``out_ready[j]`` are both 1. ``out_vertex`` and
``out_parent`` of a lane hold their value while ``out_valid`` is 1 and the word
has not transferred. ``out_valid`` depends on no input of the same cycle. Each
lane has a two-entry output buffer and can transfer a word in every cycle. The
data of a lane whose ``out_valid`` is 0 is undefined.

Winners of bank ``b`` (``b = v[3:0]``) always leave on lane ``b mod 4``, so lane
``j`` carries the vertices with ``v mod 4 = j``. Within a lane, the winners of
one bank leave in the order in which the bank applied them. The order between
banks on one lane, and between lanes, is free. A lane held with ``out_ready``
at 0 stops, once its banks' buffers are full, the ingress and so every other
lane, so ``out_ready`` of one lane must not wait for a word on another.

6.2 Latency
-----------

An uncontended update that wins, accepted at edge 0 while the slice is idle and
``out_ready`` is 1, transfers at egress at edge 9. The specification's limit is
10.

6.3 Drain order
---------------

A DRAIN sends the 8,192 words of the parent array out in ascending vertex
order, four a cycle, unvisited words included. Word ``v`` goes to lane
``v mod 4`` with ``out_vertex = {VERTEX_BASE[31:13], v[12:0]}``. The words
``4k`` to ``4k+3`` are loaded into the four lane buffers in the same cycle, so
on each lane the words leave in ascending order, and lane ``j`` never runs more
than two words ahead of another.

7. Registers
============

The registers are reached through APB3 in the ``pclk`` domain. Accesses are
32 bits wide, ``paddr[1:0]`` is ignored, and addresses from 0x020 upward are
unmapped. The register map is given below.

.. table:: Register map

   =======  ==============  ======  ============  ==============================================
   Offset   Name            Access  Reset         Function
   =======  ==============  ======  ============  ==============================================
   0x000    CTRL            W       .             Command bits, read as 0
   0x004    STATUS          R/W1C   0x0000_0000   State and sticky drop bits
   0x008    CONFIG          R/W     0x0000_0000   Mode (final revision only)
   0x00C    VERTEX_BASE     R/W     0x0000_0000   Window base, bits [31:13]
   0x010    UPDATE_COUNT    R       0x0000_0000   Updates that passed the ingress checks
   0x014    WINNER_COUNT    R       0x0000_0000   Winners sent at egress
   0x018    MERGE_COUNT     R       0x0000_0000   Updates merged into a waiting one
   0x01C    ID              R       see below     Block identifier and revision
   =======  ==============  ======  ============  ==============================================

The fields are listed in the following table. Bits not listed read 0 and
ignore writes.

.. table:: Register fields

   ==============  ======  ===============  =====================================================
   Register        Bits    Field            Function
   ==============  ======  ===============  =====================================================
   CTRL            0       CLEAR            1 starts a CLEAR command
   CTRL            1       DRAIN            1 starts a DRAIN command
   CTRL            2       COUNT_CLEAR      1 sets the three counters to 0
   STATUS          0       BUSY             A command or a CONFIG or VERTEX_BASE write is waiting
                                            or running
   STATUS          1       ARRAY_VALID      The parent array has been cleared since the last core
                                            reset
   STATUS          2       CLEARING         A CLEAR is waiting or running
   STATUS          3       DRAINING         A DRAIN is waiting or running
   STATUS          8       WINDOW_MISS      Sticky: a request outside the window was dropped;
                                            write 1 to clear
   STATUS          9       PARENT_ONES      Sticky: a request with an all-ones candidate was
                                            dropped; write 1 to clear
   CONFIG          0       MIN_MODE         Final revision: 1 selects atomic-min mode
   VERTEX_BASE     31:13   BASE             Upper vertex bits of this slice's window
   UPDATE_COUNT    31:0    COUNT            Wrapping count
   WINNER_COUNT    31:0    COUNT            Wrapping count of winner words, drain words excluded
   MERGE_COUNT     31:0    COUNT            Wrapping count
   ID              31:16   BLOCK            0x5041
   ID              3:0     REVISION         0 in the base revision, 1 in the final revision
   ==============  ======  ===============  =====================================================

In the base revision the address 0x008 is unmapped.

The counters follow the traffic a few cycles late: UPDATE_COUNT includes an
update, and WINNER_COUNT a winner, at most three ``clk`` cycles after its
transfer. They are exact once
STATUS.BUSY has fallen after a command, and whenever no update is in flight.
An update counts in UPDATE_COUNT once it has passed the ingress checks.

7.1 Error responses
-------------------

An access ends with PSLVERR and has no effect in the cases of the following
table. A read that ends with PSLVERR returns 0.

.. table:: Accesses that end with PSLVERR

   ================================================================  ================
   Access                                                            Cause
   ================================================================  ================
   Any access to an unmapped address                                 decode
   A write to UPDATE_COUNT, WINNER_COUNT, MERGE_COUNT or ID          read only
   A write to CTRL with CLEAR and DRAIN both 1                       conflict
   A write to CTRL with CLEAR or DRAIN 1 while STATUS.BUSY is 1      busy
   A write to CONFIG or VERTEX_BASE while STATUS.BUSY is 1           busy
   A write to CTRL with DRAIN 1 while STATUS.ARRAY_VALID is 0        array invalid
   Any access while the core is in reset                             reset
   ================================================================  ================

A write to CTRL that ends with PSLVERR applies none of its bits, COUNT_CLEAR
included. A write of COUNT_CLEAR alone is accepted at any time outside a core
reset.

8. Commands
===========

8.1 The quiescent point
-----------------------

CLEAR, DRAIN, and writes of CONFIG and VERTEX_BASE take effect at a quiescent
point. The accepted write sets STATUS.BUSY, and ``req_ready`` falls on every
lane at most two cycles later. The block then waits until no request is
buffered, no update or write is in flight and every winner has left the egress
ports. A request transferred before ``req_ready`` fell is applied before the
quiescent point. ``req_ready`` rises again at most two cycles after BUSY falls. Reads of CONFIG and VERTEX_BASE return the value in use, which is the
new value once BUSY has fallen.

8.2 CLEAR
---------

At the quiescent point, all ones is written to every word of the array. Once
the last row is written, STATUS.ARRAY_VALID is set. BUSY and CLEARING then fall, and ingress resumes.
With nothing in flight, ``req_ready`` is 0 for 267 cycles from its fall to its
rise during a CLEAR. The counters are not changed.

8.3 DRAIN
---------

At the quiescent point, every word is sent out in the order of section 6.3, at
four words a cycle while every ``out_ready`` is 1. BUSY and DRAINING fall once
the last word has left the egress ports, and ingress resumes: ``req_ready``
rises at most 12 cycles after the last word has transferred. The array is not
changed. A DRAIN takes at least 2,048 cycles after the quiescent point.

8.4 CONFIG and VERTEX_BASE
--------------------------

The written value is applied at the quiescent point, so no winner leaves under
a changed base and no update is applied under a changed mode. BUSY then falls.

8.5 Commands that meet
----------------------

Only one command, CONFIG write or VERTEX_BASE write is waiting or running at a
time. Another one written while STATUS.BUSY is 1 ends with PSLVERR and is not
remembered (section 7.1). COUNT_CLEAR, reads and writes of STATUS can be made
at any time outside a core reset. A core reset ends every command at once.

9. Performance
==============

The performance figures are given in the following table.

.. table:: Performance

   =====================================================  =====================
   Figure                                                 Value
   =====================================================  =====================
   Peak acceptance                                        8 updates a cycle
   Sustained acceptance, uniformly random destinations    at least 5 a cycle
   Uncontended latency, ingress to egress transfer        9 cycles
   Egress                                                 4 words a cycle
   =====================================================  =====================

The sustained figure is measured from a cleared array, with 32,768 updates of
uniformly random destinations in the window and random candidates offered on
all eight lanes in every cycle and ``out_ready`` held at 1. It is the number
of updates accepted divided by the cycles from the first acceptance to the
last.
