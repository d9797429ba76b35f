.. ---------------------------------------------------------------------------
.. plan.rst  Design specification, floorplan and clocking
.. ---------------------------------------------------------------------------

=========================
Chudleigh-PAU design plan
=========================

1. Design
=========

Chudleigh-PAU is the parent-array update unit of one slice of a
breadth-first-search accelerator. It keeps the 32-bit parent words of the 8,192
vertices that the slice owns in 16 single-port SRAM banks and applies up to
eight update requests a cycle to them. Each update is a read-modify-write
compare-and-set on one word. In the base revision the first update to reach an
unvisited word (all ones) wins, writes its candidate parent and is sent east as
a winner. The final revision adds an atomic-min mode in which an update wins
when its candidate is below the stored word.

The block is built flat as one level named ``pau`` in ASAP7, with the core
clock at 900 MHz at the slow corner (SS, 0.63 V, 100 C). Both revisions share
one outline and one pin list. What is visible at the ports and registers is
specified in the Chudleigh-PAU interface specification, and this plan does not
repeat it. The main figures are listed in the following table.

.. table:: Main figures

   ==========================================  ==================================
   Figure                                      Value
   ==========================================  ==================================
   Core clock                                  1.111 ns (900 MHz)
   APB clock                                   10 ns, asynchronous to the core
   Ingress                                     8 lanes of 64 bits, west edge
   Egress                                      4 lanes of 64 bits, east edge
   Banks                                       16, one ``fakeram_256x64`` each
   Merge depth (``MERGE_DEPTH``)               2 (RTL)
   Uncontended latency                         9 cycles (limit 10)
   Sustained acceptance, random destinations   5.71 a cycle (bench, section 11.1)
   Cells, base                                 about 47,000 (estimate)
   Flip-flops, base                            12,451 (flow netlist, section 11.1)
   ==========================================  ==================================

2. Units and pipeline
=====================

2.1 Units
---------

The RTL has one module per file. Every SRAM, clock gate and synchronizer sits
behind a wrapper. The units are listed below in data-flow order.

.. table:: Units

   ===================  ==============================================================
   Module               Function
   ===================  ==============================================================
   ``pau_ingress``      Two-entry buffer per lane, registered ready, drop checks,
                        age order of the 16 entries
   ``pau_crossbar``     Per bank, grants the oldest entry for that bank while the
                        bank holds a credit, and registers it in the west
   ``pau_bank`` (x16)   Landing buffer, merge buffer, port scheduler,
                        compare-and-set loop, winner queue, clock gate
   ``pau_sram``         Wrapper of one ``fakeram_256x64``
   ``pau_compact``      East queues (two entries a bank), four 4-to-1 lane arbiters
   ``pau_egress``       Four lanes of two-entry output buffers
   ``pau_sweeper``      Command state machine, quiescent point, CLEAR and DRAIN
   ``pau_regs``         Registers, counters, core side of the APB handshake
   ``pau_apb_bridge``   APB3 slave in the ``pclk`` domain
   ``pau_clock_gate``   Wrapper of the ICG cell, with test enable
   ``pau_sync``         Two-stage synchronizer
   ``pau_reset_sync``   Reset synchronizer with port and core outputs
   ===================  ==============================================================

2.2 Pipeline
------------

An uncontended update that wins passes the stages in the following table. Edges
are counted from the ingress transfer edge.

.. table:: Pipeline of an uncontended winner

   ====  ====================================================  ================
   Edge  Register loaded                                       Unit
   ====  ====================================================  ================
   0     Lane buffer entry                                     ``pau_ingress``
   1     Crossbar output register in the west (grant and       ``pau_crossbar``
         16-to-1 select)
   2     Transport register at the bank (landing entry 0)      ``pau_bank``
   3     Merge compare, merge entry written                    ``pau_bank``
   4     SRAM read (the macro captures the address)            ``pau_bank``
   5     Write-data and winner registers (loop)                ``pau_bank``
   6     Winner output register of the bank                    ``pau_bank``
   7     East queue of the bank                                ``pau_compact``
   8     Egress output buffer, ``out_valid`` high              ``pau_egress``
   9     Transfer with ``out_ready`` high                      port
   ====  ====================================================  ================

The latency is 9 cycles against the specification's 10. No stage can be added
without removing another.

2.3 Ingress and crossbar
------------------------

Each lane accepts one request a cycle while one of its two entries is free
after the current edge. ``req_ready`` is loaded from that count and from the
sweeper's registered accept enable, so it is exact and depends on no input of
the same cycle. ``req_valid`` and the request fields drive only the entry load
enables and data. A new entry is younger than every valid entry and than the
entries taken on lower lanes at the same edge. The order is kept in a 16 by 16
age matrix.

The drop checks run on the captured entry. A request whose ``vertex[31:13]``
differs from VERTEX_BASE[31:13], or whose candidate is all ones, is never
granted and sets its sticky status bit. A kept request is carried by its local
index (section 3), so a crossbar request is 42 bits wide (valid, row, half and
parent).

For each bank the crossbar grants the oldest valid entry that targets it, if
the bank's credit count is above 0. A bank gets at most one grant a cycle, and
every entry targets one bank. Because each bank takes its requests oldest
first, every vertex sees its updates in acceptance order, and a lane is never
held behind an entry for a busy bank.

2.4 Bank
--------

The bank is built around the single SRAM port, which serves in every cycle
either one write or one read.

Landing buffer
   Two entries, the transport register and a second register that takes the
   older request when the head cannot leave. A request waits here while the
   merge buffer is full.

Merge buffer
   ``MERGE_DEPTH`` entries in age order. The head of the landing buffer is
   compared with every valid entry. In base mode a request to a vertex that is
   already pending is dropped and counted in MERGE_COUNT, because it would
   lose. Otherwise it takes a free entry. An entry leaves the match set in the
   cycle its read issues. A later request to the same vertex then takes an
   entry of its own and sees the forwarded row, and no merge can land after the
   loop has taken the candidate.

Port scheduler
   In each cycle the pending write is issued if there is one. Otherwise the
   oldest entry's read is issued, provided that the winner queue has a place
   for every word that is queued or still in the loop, and one more. A losing
   update writes nothing, so the port serves 0.5 updates a cycle when every
   update wins and 1 when none does.

Compare-and-set loop
   The read data arrives 218 ps after the read edge and passes, within one
   cycle, the forward select, the half select and the winner test. The
   forward select is driven by the compare of two registered rows, which runs
   beside the SRAM access. The write-data register takes every read result,
   with the candidate in place of its half, and the winner test drives only
   the write-pending and result flags. A losing result is thus loaded but
   never written, and the winner test ends in two flip-flops. The loop is
   placed at the macro pins.

One-deep forwarding
   Because a pending write is always issued before any read, at most one
   winner is unwritten when a read's data returns. It is the winner of the
   read issued one edge earlier, and it is still in the write-data register.
   Forwarding from that register alone is therefore exact.

Winner queue
   Four entries. A winner leaves through the bank's winner output register
   when the bank holds an east credit, and passes the queue by when it is
   empty. During a DRAIN each row read yields two words, half 0 first.

The bank's clock gate is enabled while the bank holds work, while a command
starts or runs, while ``in_valid`` is 1 and while ``core_reset`` is high. The
enable is an OR of register outputs. Including ``core_reset`` lets the reset
reach the gated registers at the same edges as the rest of the core, because a
gated bank could otherwise keep a stale credit or merge pulse through the
reset.

2.5 Credit loops
----------------

A crossbar credit stands for one slot in the bank's landing or merge buffer. It
is taken at the grant and returned when its request leaves those buffers, that
is when it is merged or when its read issues. For the fastest request the grant
is at edge 1 and the read at edge 4, where the bank's credit register is set.
The west registers the credit at edge 5 and adds it to the count at edge 6, so
the next grant with the same credit is at edge 7. The round trip is therefore 6
cycles, and a bank with ``C`` credits can take at most ``C / 6`` requests a
cycle. The credits can never exceed the slots that they stand for, which are
the two landing entries and the ``MERGE_DEPTH`` merge entries. A request in the
crossbar register always moves into the landing buffer at the next edge, so it
needs no slot of its own. Each bank is given ``MERGE_DEPTH + 2`` credits. At
depth 4 that is 6 credits, which covers the port's full rate of one request a
cycle. At depth 2 it is 4 credits, or 0.67 requests a cycle, which is still
above the 0.5 of an all-winner stream. With credits equal to ``MERGE_DEPTH``
alone, a bank at depth 2 could take only 0.33 requests a cycle.

The east credit loop carries words from a bank to its two-entry queue in the
east band, and the bank holds two credits. A credit is taken when a word is
loaded into the bank's winner output register (edge 6). The word enters the
east queue at edge 7, and the lane arbiter removes it at edge 8 and sets a
credit register at the same edge. The bank counts the credit at edge 9, so the
next word that uses it leaves at edge 10. Two credits over this 4-cycle round
trip give 0.5 words a cycle. That equals the bank's highest winner rate, which
is reached only when every update wins, and it is twice the 0.25 words a cycle
that a bank supplies during a DRAIN. The winner queue absorbs the bursts.

2.6 Compaction and egress
-------------------------

The winners of bank ``b`` always leave on egress lane ``b mod 4``. Compaction
is four independent 4-to-1 round-robin arbiters, lane ``j`` serving banks
``j``, ``j+4``, ``j+8`` and ``j+12``, each taking one word a cycle into its
lane's two-entry output buffer. The egress rebuilds the vertex as
``{VERTEX_BASE[31:13], row, half, bank}``. ``out_ready[j]`` drives only the
load enables of lane ``j``, so a lane can transfer a word in every cycle and no
combinational path runs from an input port to an output port.

The first draft of this plan let compaction put any four waiting winners on any
four lanes. That spread the winners of one bank over several lanes, so that in
atomic-min mode an older, larger label of a vertex could leave after the newer,
smaller one and overwrite it downstream. Binding each bank to one lane keeps
the winners of a vertex in the order in which the bank applied them, and it
replaces a 16-to-4 compactor with four small arbiters. The cost is that one
lane can run behind the others when its banks are busier, which the workload
estimate of section 11.5 includes.

In drain mode lane ``j`` takes banks ``j``, ``j+4``, ``j+8`` and ``j+12``
strictly in that cyclic order, and the four lanes load their buffers in the
same cycle only, when all four have a word and all four have space. The words
then leave in ascending vertex order on each lane.

3. Memories
===========

Each bank uses one ``fakeram_256x64`` of the kit, which measures 16.72 by 42.00
um. All its signal pins are on its west edge on M4, the read data in the lower
18 um, then the write data, then the address, enables and clock. Its supplies
are M4 stripes across its width. Its Liberty view is typical only, with a
clock-to-output of 218 ps and a setup and hold of 50 ps on every input. The
mapping of a vertex to a bank word is given below.

.. table:: Vertex to SRAM mapping

   ================  ===============  ==========================
   Local index bits  Use              Range
   ================  ===============  ==========================
   ``[3:0]``         bank             16 banks
   ``[4]``           half of the row  0 is bits [31:0], 1 is [63:32]
   ``[12:5]``        row              256 rows
   ================  ===============  ==========================

The macro has no write mask, so a write always carries the whole row. The half
that is updated takes the candidate, and the other half is taken from the read
data or from the forwarded row. That is why the loop forwards whole rows and
why updates to both halves of one row are independent. The kit's behavioural
model ORs a write into the old word and returns unknown data after a cycle with
``ce_in`` low. The project's simulations therefore use a model of the same
ports that writes the word as given, and the design never uses the read data
except in the cycle after a read.

4. Control
==========

4.1 Command state machine
-------------------------

The sweeper runs one command at a time. Its states are listed in the following
table.

.. table:: Sweeper states

   =========  ================================================  ====================================
   State      Action                                            Next state
   =========  ================================================  ====================================
   IDLE       Ingress open while ARRAY_VALID is 1               QUIESCE on an accepted CLEAR, DRAIN,
                                                                CONFIG or VERTEX_BASE write
   QUIESCE    BUSY set, ingress closed                          START (CLEAR or DRAIN) or APPLY, at
                                                                the quiescent point
   START      Start pulse sent, banks drop their done flags     RUN
   RUN        Banks write all ones to rows 0 to 255, one row    IDLE (CLEAR, ARRAY_VALID set) or
              a cycle, or read every row for DRAIN              FLUSH (DRAIN), when all banks are done
   FLUSH      Drain words pass compaction and egress            IDLE, at the next quiescent point
   APPLY      Pending CONFIG or VERTEX_BASE copied              IDLE, after one cycle
   =========  ================================================  ====================================

BUSY falls on the return to IDLE. The accept enable sent to the ingress is a
register loaded with ``!BUSY && ARRAY_VALID`` of the next state. A CLEAR takes
259 cycles from the quiescent point to the fall of BUSY (256 row writes and
the start and done handshakes), and a DRAIN at least 2,048.

4.2 Quiescent point
-------------------

Every unit computes an idle flag from its own registers, registered at most
twice. The crossbar's flag also requires every credit count to be full, so a
credit on its way back holds it low. Work moves between units only through
registers of the sender or the receiver, so every item is seen by some unit's
flag at every edge. The sweeper registers each flag once more and takes the
quiescent point after eight consecutive samples with every flag high. Those
samples contain an instant, at least two cycles after the wait began, at which
every unit was empty and ``req_ready`` was already 0, so the block has stayed
empty since.

4.3 Array validity after a core reset
-------------------------------------

After a core reset the parent array is treated as invalid. STATUS.ARRAY_VALID
is 0, ``req_ready`` stays 0, and DRAIN is refused, until a CLEAR completes. The
first draft of this plan let ingress resume straight after a reset. That fails
in two ways. A reset discards winners in flight whose parents are already
written, so their vertices would never be reported and could never win again. A
reset during a CLEAR leaves the array partly cleared. Neither can be repaired
without clearing, so the block demands a CLEAR and says so in STATUS.

5. Clocks and resets
====================

5.1 Domains and crossings
-------------------------

The block has two clock domains, whose SDC names equal the port names. ``clk``
runs everything except the APB bridge, with a period of 1.111 ns in the
functional mode and 10 ns in the shift mode. ``pclk`` runs the bridge and its
reset synchronizer, at 10 ns in both modes. Setup uncertainty is 30 ps and hold
uncertainty 8 ps on both clocks in both modes, and the clocks are asynchronous
in both modes. Every signal that crosses between them, or enters from an
asynchronous pin, is listed below.

.. table:: Crossings

   ======================================================  ===========  ====================================
   Signal                                                  Direction    Scheme
   ======================================================  ===========  ====================================
   ``rst_n``                                               pin to clk   reset synchronizer
   ``presetn``                                             pin to pclk  reset synchronizer
   ``bridge_request``                                      pclk to clk  two-stage synchronizer
   ``core_ack``                                            clk to pclk  two-stage synchronizer
   ``bridge_write``, ``bridge_address``, ``bridge_wdata``  pclk to clk  held while the request is high
   ``core_error``, ``core_rdata``                          clk to pclk  held while the acknowledge is high
   ======================================================  ===========  ====================================

The held buses have a maximum delay of one ``clk`` period in the SDC and no
hold check. Their qualifier takes at least two edges of the capturing clock to
pass its synchronizer, so the data has settled at least one period before it is
used.

5.2 APB handshake
-----------------

The bridge starts a transfer when it sees ``psel`` and ``penable`` high
together, no transfer running and the synchronized ``core_ack`` low. It loads
the held fields and raises ``bridge_request``. The core side in ``pau_regs``
sees the synchronized request with ``core_ack`` low, performs or refuses the
access, and loads ``core_ack``, ``core_error`` and ``core_rdata`` at the same
edge. The bridge sees the synchronized acknowledge, loads ``pready``,
``pslverr`` and ``prdata`` from flip-flops for one ``pclk`` cycle and drops the
request. The core drops ``core_ack`` once it sees the request low, and the
bridge waits for that before the next transfer.

The core side performs an access within four ``clk`` periods of the request
and the register delays (about 4.5 ns at 900 MHz), which is inside one
``pclk`` period. The access phase therefore lasts five ``pclk`` cycles (four
wait states), and back-to-back accesses add no further wait. This is derived
from the synchronizer depths and holds while one ``pclk`` period lasts at
least 4.5 ``clk`` periods, as at 900 and 100 MHz.

5.3 Resets
----------

No register has an asynchronous reset, because no ASAP7 scan flip-flop has one.
Each reset pin passes ``pau_reset_sync``, a two-stage synchronizer followed by
a one-cycle delay, and the registers behind it are reset synchronously.
``test_mode`` forces both outputs inactive so that the chains can shift. The
core outputs are ``core_reset``, for every register of the ``clk`` domain, and
``port_reset``, which is the OR of the synchronized reset, ``core_reset`` and
``core_reset`` delayed by one cycle. ``port_reset`` resets ``req_ready`` and
``out_valid``. The resulting timing, counted from the edge at which the
synchronizer output changes, is given in the following table.

.. table:: Core reset at the ports

   ===================  =============================================================
   Edge                 Event
   ===================  =============================================================
   a                    synchronizer output rises
   a + 1                ``req_ready`` and ``out_valid`` loaded with 0
   a + 2                first edge at which the rest of the core is reset
   r                    synchronizer output falls
   r + 1                last edge at which the core is reset
   r + 2                core runs, port registers still held
   r + 3                port registers run
   ===================  =============================================================

The ports are therefore 0 in every cycle in which the logic behind them is in
reset. A transfer completed at edge ``a + 1`` is held in a lane buffer that is
reset one edge later, like any update in flight.

The core side of the APB handshake (its request synchronizer, ``core_ack``,
``core_error`` and ``core_rdata``) has no reset and keeps running during a core
reset. While ``core_reset`` is high it refuses every access with ``core_error``
at 1 and read data 0. An access during a core reset therefore ends with PSLVERR
without any reset signal crossing between the domains. ``core_ack`` follows the
synchronized request, so it settles within three ``clk`` cycles once the bridge
holds the request low, whatever its starting state.

The minimum reset lengths are derived as follows. A low pulse of four periods
of its clock contains at least three rising edges that are clear of both of its
transitions, at which the first synchronizer stage samples a settled 0. The
synchronized reset is then high for at least three cycles.

``rst_n``, 4 ``clk`` cycles
   Every register of the core, including those behind a bank clock gate, needs
   one reset edge, and ``core_reset`` is high for at least three. Nothing in
   the core needs more, because all registers are reset at the same edges and
   the handshake does not depend on the core reset. The four-cycle minimum
   therefore leaves two edges of margin.

``presetn``, 4 ``pclk`` cycles with ``clk`` running
   The bridge holds ``bridge_request`` at 0 from its first reset edge. The core
   sees the request low and drops ``core_ack`` within four ``clk`` periods
   (about 4.5 ns at 900 MHz), including
   an access that it had just started. The bridge's acknowledge synchronizer
   then samples 0 at the second and third reset edges, so the handshake is idle
   in both domains when the bridge leaves reset.

6. Floorplan
============

6.1 Arrangement
---------------

The data flows from west to east, and the floorplan follows it. The 16 macros
stand in two rows of eight, flush with the north and south core edges. Each row
is four groups, and each group is a mirrored macro (MY, pins east), a channel
and a macro in R0 (pins west). The two banks of a channel face each other
across it, and the backs of neighbouring groups abut. A horizontal band between
the rows carries the crossbar buses and the winner buses and holds the shared
logic. The contents of each region are given below.

.. table:: Regions

   =============================  ==================================================
   Region                         Contents
   =============================  ==================================================
   West strip and west band       Lane buffers at their pins, age matrix, drop
                                  checks, crossbar grants and selects
   Eight channels                 SRAM side of two banks each: read stages, loops,
                                  write-data registers, SRAM input logic
   Band at the channel mouths     Landing buffers, merge buffers, schedulers,
                                  winner queues
   Middle of the band             Sweeper, registers, APB bridge above its pins,
                                  clock root
   East band and east strip       East queues, lane arbiters, egress buffers at
                                  their pins
   =============================  ==================================================

Group ``g`` (0 to 3, from the west) holds banks ``4g`` to ``4g+3``. Its north
channel holds banks ``4g`` (west macro) and ``4g+1`` (east macro), and its
south channel banks ``4g+2`` and ``4g+3``. Egress lanes 0 and 1 are thus fed
from the north row and lanes 2 and 3 from the south row, in the same order from
north to south as their pins.

6.2 Geometry
------------

The outline is frozen with a core of 264.654 by 143.910 um inside a die of
268.974 by 148.230 um (39,870 um2), with a margin of 2.16 um on every side. The
height is two macro rows of 42 um and a band of 59.91 um, with the north row
snapped to the M4 grid just below the core edge. The width is a west strip of
19.98 um, four groups of 57.44 um (two macros and a 24 um channel) and an east
strip of 14.914 um. The x positions, measured from the west core edge, are
listed in the following table. Both macro rows use the same x
positions.

.. table:: Positions along the core (um)

   ==========  =================  =================  =================
   Region      West macro (MY)    Channel            East macro (R0)
   ==========  =================  =================  =================
   West strip  0 to 19.98
   Group 0     19.98 to 36.70     36.70 to 60.70     60.70 to 77.42
   Group 1     77.42 to 94.14     94.14 to 118.14    118.14 to 134.86
   Group 2     134.86 to 151.58   151.58 to 175.58   175.58 to 192.30
   Group 3     192.30 to 209.02   209.02 to 233.02   233.02 to 249.74
   East strip  249.74 to 264.65
   ==========  =================  =================  =================

Each macro has a placement keep-out of 2 um along its pin edge and 1.08 um
(four rows) along its band edge. The outline, the pin positions and the pin
order are frozen with the RTL and never change. Section 11.1 gives the
derivation.

6.3 Routing and density
-----------------------

Every crossbar bus carries 42 bits east to its bank and one credit back, and
every winner bus 42 bits east from its bank and one credit back. At a cut
between groups ``g`` and ``g+1`` the band carries the crossbar buses of the
``4(3-g)`` banks east of the cut and the winner buses of the ``4(g+1)`` banks
west of it. That is always 16 buses, or 688 signals, at every such cut. The
bank status and command lines to the sweeper, the reset and the scan
connections add about 60. In the first outline the band was 70.44 um high
and gave about 980 M4 tracks and 730 M6 tracks clear of the power straps. The
band of the frozen outline is 59.91 um, which at the same share gives about
830 and 620, about 1,450 in all, so the buses use about 52% of them. The trial
global route of the frozen outline (section 11.1) gives the measured usage. M6 can also
cross the macros, whose obstructions end at M4. A channel carries about 180
signals into and out of its two banks, against about 1,500 vertical tracks on
M3, M5 and M7 in its 24 um width.

The flow places at a target density of 0.55, so that the crossbar's select
logic is not packed into the west half of the band, and global route reduces
M2 by 0.50 and M3 by 0.40 of their tracks (M4 0.25, M5 to M7 0.15), so that
M2 and M3 keep room for the cells' pins and the through routes in the band go
up to M4 to M7 (``flow/config.mk``, ``flow/hooks/pre_global_route.tcl``). With
the platform's flat 0.25 on every layer, detailed routing of the frozen
outline stalled on M2 to M4 while M5 and M7 carried 16% and 4% of their
tracks.

The channels are the densest point. A whole bank takes about 320 um2 of cells
(section 11.1), and two of them with their hold buffers and clock gates would
fill about 80% of the channel's 840 um2 of placeable area. Only the SRAM side
of each bank therefore stays in the channel, that is the read stage, the loop,
the write-data register, the SRAM input logic and the hold buffers, which take
about 70 um2 a bank. The landing buffer, merge buffer and winner queue stand in
the band at the channel's mouth. The final revision adds its compare to the
loop in the channel and its merge logic in the band.

6.4 Pins
--------

Pins stand on three edges, and the north edge has none. The counts and layers
are given in the following table.

.. table:: Pin sides

   =====  ====  =====  ==============================================================
   Edge   Pins  Layer  Contents
   =====  ====  =====  ==============================================================
   West   528   M4     Ingress lanes 0 to 7, from north to south
   East   264   M4     Egress lanes 0 to 3, from north to south
   South  119   M5     ``clk``, ``rst_n`` and APB in the south mouth of group 1's
                       channel (x about 97.7 to 118.9 um), scan at the strips' south ends
   =====  ====  =====  ==============================================================

Each ingress lane occupies 68 slots of 0.24 um (16.3 um) of the west edge, so
the eight lanes span 130.6 um, with each lane's 66 pins in this order from
north to south: ``req_valid[i]``, ``req_ready[i]``,
``req_vertex[32i]`` up to ``req_vertex[32i+31]``, then ``req_parent[32i]`` up
to ``req_parent[32i+31]``. Two free slots separate the lanes. Each egress lane
occupies one quarter of the east edge, with ``out_valid[j]``, ``out_ready[j]``,
``out_vertex`` and ``out_parent`` in the same pattern.

The middle of the south edge is the back-to-back macro pair of groups 1 and 2,
so the clock, reset and APB pins use the mouth of group 1's south channel. From
west to east they are ``rst_n``, ``clk``, ``pclk``, ``presetn``, ``psel``,
``penable``, ``pwrite``, ``paddr[0]`` up to ``paddr[11]``, ``pwdata[0]`` up to
``pwdata[31]``, ``prdata[0]`` up to ``prdata[31]``, ``pready`` and
``pslverr``. Free slots keep a track pair clear on each side of ``clk`` and
``pclk``. ``scan_en``, ``test_mode`` and ``scan_in[0]`` up to ``scan_in[15]``
stand at the south end of the west strip, and ``scan_out[0]`` up to
``scan_out[15]`` at the south end of the east strip.

The positions are frozen with the outline. The following table gives every run
of evenly spaced pins in the base layout, in the order above. West and east
runs are listed from north to south and south runs from west to east. Pins are
0.2 um long and 0.024 um wide, drawn from the die edge inward.

.. include:: pin_positions.rst

The supply pins are the M8 and M9 straps of section 8.

7. Clock structure
==================

``clk`` enters near the west end of the south mouth, second from the west after
``rst_n``, and rises 42 um through the channel into the band. The tree builder forms the tree from the port to every
clock gate, register and SRAM, and its branches run on M5 with double width
and spacing near the root. The buffers are large (BUFx12 class and above) to
keep the clock-pin slew within the sign-off limit of 60 ps at the typical
corner.

Clock gating is used throughout. Synthesis places an integrated clock gate
(ICGx1) ahead of every group of two or more flip-flops that share a load
enable, including those whose reset has priority over the enable, whose gate
then opens for the reset too. Each bank also has a gate of its own (ICGx4,
from the ``pau_clock_gate`` wrapper) that stops the whole bank while it is
idle, and the gates inside the bank hang below it. The bank gate's enable
holds the core reset and the clear and drain starts, so the bank is clocked
through every reset and command. The test enable of every
gate is driven by ``scan_en``, so shift clocks every chain whatever the
functional enables hold. The flip-flops that hold through a multiplexer after
this are listed by ``make check-gating`` with their reason.

The tree builder balances the gated branches against the free ones on its own
delay estimates, which left the registers of ``clk`` spread over about 80 ps
at the slow corner. The flow therefore measures the arrival of every register
after the tree is built and adds delay cells (BUFx2) ahead of each early
branch, at the highest cell whose whole branch is early, until the branch
reaches the arrival of all but the latest 2% of the registers. In the trial
clock tree of the base revision this took 590 delay cells, and the registers
of ``clk`` were then within 32.4 ps of each other at the slow corner and
24.1 ps at the fast corner, with placement estimates. ``make check-skew`` reports the arrival by register group
for each clock, mode and corner on the built tree.

Each bank's SRAM clock pin is taken off the tree builder and connected after
it, through a buffer of its own beside the bank's gate. The balance step then
aims the SRAM 35 ps ahead of the registers. This helps hold on the macro's 74
inputs, where it replaces delay buffers, and it gives the loop the same amount
of extra time, because the loop starts at the macro and ends at a register. It
costs the same amount on the paths into the macro, which have several hundred
picoseconds to spare.

A gate's enable is checked at the gate's clock pin, which the tree reaches
earlier than the registers behind the gate. The bank gates are clocked about
270 ps before the registers and the inner gates about 100 ps before, so an
enable path has that much less than a period. The enables come from
registers through a few levels of logic and meet this with margin. The port
registers (lane buffers, ``req_ready`` and the egress buffers) sit at their
pins on leaves balanced like the rest, because the port budgets count from the
mean clock arrival.

``pclk`` drives about 80 flip-flops of the bridge above the south mouth through
a small tree of its own.

8. Power grid
=============

The grid has followpin rails on M1 and M2, straps on M5, M6 and M7, and a
coarse mesh on M8 and M9 that forms the block's supply pins. The M5 straps also
cross the macros, where they reach the macros' M4 supply stripes. The straps
are listed in the following table.

.. table:: Power straps

   =====  ==========  ========  =========  ======================================
   Layer  Direction   Width     Pitch      Purpose
   =====  ==========  ========  =========  ======================================
   M1     rows        0.018 um  0.54 um    followpin rails
   M2     rows        0.018 um  0.54 um    followpin rails
   M5     vertical    0.12 um   5.4 um     rails to M6, and over the macros
   M6     horizontal  0.288 um  5.4 um     M5 to M7
   M7     vertical    0.544 um  10.8 um    M6 to M8
   M8     horizontal  1.6 um    21.6 um    block supply pins
   M9     vertical    1.6 um    21.6 um    block supply pins
   =====  ==========  ========  =========  ======================================

Each pitch holds one VDD and one VSS strap. The straps take about 4% of M5,
11% of M6 and 10% of M7 from signal routing. The specification's limit on
static drop is 3% on each rail, which is 21 mV at the typical corner (0.7 V)
where the drop is analysed. The 16 macros, at 3 mW each, draw about 69 mA a
rail. The logic's current is to be measured from the bench's workload activity
at the first power run. Each macro's 4.3 mA spreads over about three M5 straps,
each fed from M6 every 5.4 um, so the drop along the straps over a macro is
well under 1 mV. The drop below the block's supply pins is to be measured by
the power-grid run. The chip adds its own drop above those pins, and the two
add up.

9. Scan
=======

The design is full scan, with 16 chains stitched by location after placement.
Chains 0 to 14 run on ``clk`` and hold about 830 flip-flops each.
Chain 15 runs on ``pclk`` and holds the bridge's flip-flops. Chain ``i`` runs
from ``scan_in[i]`` to ``scan_out[i]``. The kit's scan flip-flop (SDFHx1) has
only an inverted output, so every chain inverts at each stage, which the shift
simulation allows for. No chain ends on the first stage of a synchronizer.
``scan_en`` drives the test enable of every clock gate, and ``test_mode`` holds
both internal resets inactive. Each scan port has a buffer of its own beside
the pin, placed when the chains are stitched, so that no port meets a
flip-flop directly. Shift runs at 100 MHz on both clocks, with
``scan_en`` and ``test_mode`` at 1, and is timed as its own mode. The SRAM
macros are not in the chains.

10. Final revision
==================

The final revision adds the atomic-min mode, selected by CONFIG.MIN_MODE. The
loop gains a 32-bit unsigned magnitude compare and a mode select, and the merge
buffer keeps the smaller candidate, with ties to the older entry. ID.REVISION
reads 1. There are no new pins, and the outline, pin positions and pin order
are those of the base.

The change is kept as a patch in ``eco/`` that make applies to a copy of the
frozen base RTL. The base RTL and scripts stay as they are, so make can always
rebuild the base database. The final revision is built by the same flow from
the patched copy, with the outline, pins, macro placement and power grid of the
base. It has its own sign-off configuration (``signoff/pau_final.toml``), which
includes the same locked limits and holds the outline and pins to the base
layout. Before the outline is fixed, the patch is synthesized and placed once
in the trial netlist, so that the loop and the utilization are known to hold
it. Its figures are to be measured at trial synthesis.

11. Sizes and margins
=====================

11.1 Area and utilization
-------------------------

The specification's 47,000 cells (base) and 51,000 (final) were the first
estimate. It assumed about 13,800 flip-flops at ``MERGE_DEPTH`` 4 and 33,200
other cells of about 0.075 um2 each. ``MERGE_DEPTH`` is 2 in the RTL, the
depth that trial synthesis found nearest the estimate, and the sustained
workload of the testbench gives 5.71 updates a cycle at that depth, against
the specification's 5.

The planned size is that of the clock-gated netlist at ``MERGE_DEPTH`` 2. The
split by unit in the following table (cells and area of each revision,
flip-flops and clock gates of the base) comes from ``make unit-sizes``, which
runs the flow's synthesis with every unit kept as a module of its own, so its
totals are 2.0% (base) and 3.5% (final) above those of the flat netlist that
the flow places. Areas are after the scan swap, without the SRAMs.

.. table:: Planned size by unit, ``make unit-sizes``

   ==========================  ======  =========  ======  =====  ======  =========
   Unit                        Base    Base um2   Flops   Gates  Final   Final um2
   ==========================  ======  =========  ======  =====  ======  =========
   Ingress                     3,113   572.3      1,185   16     3,113   572.3
   Crossbar                    13,873  1,668.8    752     16     13,873  1,668.8
   Banks (16)                  30,521  5,048.2    8,368   208    36,750  5,790.5
   Compaction                  3,762   780.0      1,436   69     3,762   780.0
   Egress                      1,111   202.8      392     8      1,111   202.8
   Sweeper                     189     36.7       67      1      189     36.7
   Registers                   864     136.1      187     3      890     138.9
   APB bridge                  208     37.3       80      2      208     37.3
   Reset synchronizers, top    39      5.1        8       0      39      5.1
   Total                       53,680  8,487.2    12,475  323    59,935  9,232.3
   Flow netlist, flat          52,616  8,380.3    12,451  323    57,886  8,928.6
   ==========================  ======  =========  ======  =====  ======  =========

The netlist has fewer flip-flops than the first estimate and about 41,200
other cells against 33,200, so the whole excess is logic. Most of it is the
crossbar: its sixteen 41-bit 16-to-1 selects take about 9,400 cells, and with
the grant logic they share and about 1,900 buffers that carry each of the 256
grant terms to 41 AND-OR inputs, about 11,900 cells for 656 output bits. A
bank takes about 1,910 cells, of which 1,376 are logic: the read of the
four-deep winner queue into the output register (361), the loop and write
data (310) and the merge buffer's match compare (about 290) lead. The final
revision adds about 390 cells a bank, 257 of them for the loop's 32-bit
compare and about 170 for the merge buffer's keep-the-smaller compare. Nothing
was padded or cut to reach a size.

The first outline was derived from a netlist in which about 10,000 of the
12,200 flip-flops held their values through load-enable multiplexers, against
the specification's clock gating throughout. That netlist had 68,189 cells and
9,821.0 um2 of cells after the scan swap, and gave a core of 264.762 by
154.440 um. Gating the clock of every register group with a shared enable
(section 7) took 15,600 cells and 1,440 um2 out of it, so at 51.5% that
outline would have started the base revision at about 48.0%. The outline was
therefore derived again from the gated netlist, before anything was handed to
chip integration, and that second outline is the frozen one.

The frozen outline is derived from the base scan-inserted netlist at
``MERGE_DEPTH`` 2 (52,616 cells, 12,451 scan flip-flops and 323 clock gates,
8,380.3 um2 of cells without taps) and the 11,235.8 um2 of the 16 macros, by
``make outline``. At the specification's 51.5% these need a core of
38,089.5 um2. With the width of the floorplan of section 6.2 (264.76 um), the
height is rounded to whole rows (533 rows of 0.27 um, 143.910 um), and the
width then follows from the area, rounded to whole sites (4,901 sites of
0.054 um, 264.654 um), which leaves the east strip at 14.914 um. Utilization
here is the area of cells and macros over the core area, without tap cells. The starting
utilizations that ``make check-utilization`` measures in this outline are
given in the following table.

.. table:: Starting utilization in the frozen outline

   ========  =========  ===============  =============  ===========  =======
   Revision  Cells      Cell area (um2)  Macros (um2)   Utilization  Limit
   ========  =========  ===============  =============  ===========  =======
   Base      52,616     8,380.3          11,235.8       51.50%       51.5%
   Final     57,886     8,928.6          11,235.8       52.94%       56%
   ========  =========  ===============  =============  ===========  =======

Clock-tree buffers, hold buffers and timing repair add area after the start.
The hold buffers at the SRAM inputs would be about 4,700 cells with no early
SRAM clock (four for each of 74 inputs on 16 macros). With the early tap of
section 7 the trial clock tree of the base revision needed 122 there, and
7,857 in all: 1,221 on shift paths and 6,514 on functional paths. Most of the
functional ones sit on transfers without logic between registers on branches
that part near the root (winner registers to the compaction queues, crossbar
registers to the landing buffers, input ports to the lane buffers). There the
early and late derates on about 280 ps of uncommon clock path at the fast
corner take about 28 ps, which with the 8 ps of hold uncertainty and the
flow's 15 ps margin exceeds what the clock-to-output delay leaves. SLVT cells are held to at most 25% of the
cells. The flow maps to LVT first, and the delay estimates below use RVT, so
they are conservative.

11.2 Bank loop
--------------

The loop runs from the SRAM clock pin to the write-pending and result flags.
The estimate uses about 35 ps a gate level with local wiring. OpenSTA on the
kit's RVT Liberty at the slow corner gives 23 ps for an inverter and 34 ps for
a NAND2 at a fanout of four without wire, and 68 ps clock-to-output and 41 ps
setup for SDFHx1. The budget is given in the following table, in ps.

.. table:: Loop budget at 1,111 ps (estimate)

   ================================================  ======  ======
   Item                                              Base    Final
   ================================================  ======  ======
   Period                                            1,111   1,111
   Setup uncertainty                                 -30     -30
   Register setup                                    -40     -40
   Early SRAM clock                                  +20     +20
   Derate on the clock paths below the shared tap    -5      -5
   Available                                         1,056   1,056
   SRAM clock to output, 218 ps with 10% derate      240     240
   Pins to the first mux                             20      20
   Forward select                                    40      40
   Half select                                       40      40
   Winner test (all ones, or 32-bit compare)         100     285
   5% derate on cells and nets                       10      20
   Total                                             450     645
   Slack                                             606     411
   ================================================  ======  ======

The final revision's compare takes seven levels and its mode select one more.
The write-data register is reached through the forward select and the half
replace alone, in about 330 ps. Both revisions close with margin if the loop is
placed at the macro pins. The loop's figure is to be measured at trial
placement.

11.3 Crossbar and transport
---------------------------

The crossbar cycle (edge 0 to 1) is the longest logic path outside the banks.
Its budget, with the drop checks computed in the same cycle, is given below in
ps.

.. table:: Crossbar budget (estimate)

   ====================================================  =====
   Item                                                  ps
   ====================================================  =====
   Lane buffer clock to output                           70
   Drop checks (base compare, all-ones test), 5 levels   175
   Bank match and older requests, 4 levels               140
   Credit and grant, 1 level                             35
   Grant fan-out to 42 select bits, 2 levels             70
   One-hot 16-to-1 select, 3 levels                      105
   Wire along the west strip, up to 130 um               90
   5% derate                                             35
   Setup and uncertainty                                 70
   Total                                                 790
   Slack                                                 321
   ====================================================  =====

The entry valid bit and the bank-select bits (vertex bits 3 to 0) are held in
four equal copies per entry, so that no lane-buffer register drives the whole
crossbar. Copy ``c`` feeds the bank decode, candidate and select of banks
``4c`` to ``4c+3`` and the grant terms of entries ``4c`` to ``4c+3``. The
same-bank compare of entries ``i`` and ``j`` reads copy ``j/4`` of entry ``i``
and copy ``i/4`` of entry ``j``, so every copy feeds at most four compares.
Each valid copy then drives 8 loads and each bank-select bit 4 to 8, against
19 to 31 on the single bank bits and about 32 on the entry valid before. In the
first layout one such net, buffered once for 45 loads and detoured by the
router, gave 351 ps of slew and the worst setup paths of the block. The copies
add 256 flip-flops and carry a keep attribute, without which synthesis merges
equal registers. The arbitration logic and its depth are unchanged, so grants,
their order and their cycle stay as before. The age matrix stays single, with
3 loads per bit.

The grant also frees the lane's entry and so feeds ``req_ready``, two levels
after the grant, for about 680 ps in all. The transport stages (edge 1 to 2 in
the west, edge 6 to 7 in the east) cross up to about 230 um of the band. With
repeaters that takes about 160 ps, and the stage needs about 310 ps with clock
to output, setup and uncertainty. The compaction stage (edge 7 to 8) needs
about 450 ps. The SRAM input paths from the scheduler, with four hold buffers,
need about 620 ps.

11.4 Port budgets
-----------------

Port budgets count from the mean clock arrival at the block's registers. The
inside share of each is the period less the outside delay and the 30 ps of
uncertainty. The port paths are given in the following table, in ps.

.. table:: Port budgets (estimate)

   ===============================================  =======  ======  =======================================  ========  =====
   Ports                                            Outside  Inside  Inside path                              Estimate  Slack
   ===============================================  =======  ======  =======================================  ========  =====
   ``req_valid``, ``req_vertex``, ``req_parent``    445      636     input buffer, load mux, setup            125       511
   ``req_ready``                                    555      526     clock to output, output buffer           120       406
   ``out_valid``, ``out_vertex``, ``out_parent``    500      581     clock to output, output buffer           120       461
   ``out_ready``                                    555      526     buffer tree to 90 enables, mux, setup    230       296
   APB inputs                                       5,000    4,970   input flip-flops of the bridge           150       4,820
   APB outputs                                      5,000    4,970   clock to output, output buffer           120       4,850
   ===============================================  =======  ======  =======================================  ========  =====

A port register may sit up to 30 ps from the mean, which the slack above
covers. The inputs have a minimum delay of 0, so a few hold buffers are
expected on them at the fast corner.

11.5 Throughput
---------------

Peak acceptance is 8 updates a cycle, set by the lanes. The 16 ports can take 8
a cycle when every update wins and 16 when none does, so on average the ports
do not limit. The sustained figure is set instead by the one grant per bank per
cycle over only 16 ingress entries, by the egress in the first part of a search
when nearly every update wins, and by the credit loop at small depths.

From a cleared array, 32,768 uniformly random updates over 8,192 vertices touch
about ``8,192 (1 - e^-4)``, or 8,040, vertices. About 24.5% of updates
therefore win. A cycle model of the queues (ingress entries and age order,
grants, credits with the 6-cycle round trip, landing and merge buffers, port
schedule, winner queue of four, two east credits and egress at full rate) gave
5.8 updates a cycle at depth 2, 6.2 at depth 3, 6.3 at depth 4 and 6.35 at
depth 6, against 6.4 with no credit limit at all. The model was run for this
plan and is not part of the repository, so these figures are estimates. Every
depth meets the specification's 5. The measured figure comes from the bench's
workload run (FIGURE ``updates_per_cycle``), once at the chosen depth and once
at depth 2.

11.6 Latency and command times
------------------------------

The uncontended latency is 9 cycles (section 2.2), measured by the bench's
latency run (FIGURE ``latency_cycles``). A CLEAR takes 259 cycles from the
quiescent point to the fall of BUSY. A DRAIN takes 2,048 cycles at four words
a cycle, plus the pipeline. An APB access takes five ``pclk`` cycles in its
access phase.
