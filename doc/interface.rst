==========================================
Naseberry-LIQ interface specification
==========================================

Naseberry-LIQ sits between the link layer's adapter of one coherent
die-to-die link (west edge) and the mesh stop (east edge). It carries one
256-bit flit per cycle in each direction, filters every request and snoop
header against a table of address ranges, tracks the requests and snoops
that the local side sends across the link, and fences any of the 16
hardware partitions on command of the RAS controller. This document states
what is seen at the ports and registers. It is the reference for the
testbench and the reference model.

1. Clocks and resets
====================

1.1 Clocks
----------

The unit has two clocks, asynchronous to each other.

.. table:: Clocks

   ===========  ==================  ===============  ==================================
   Port         Functional period   Shift period     Domain
   ===========  ==================  ===============  ==================================
   ``clk``      0.941 ns            10 ns            every port except the register port
   ``reg_clk``  4.0 ns              10 ns            ``reg_req`` to ``reg_rdata``
   ===========  ==================  ===============  ==================================

Every input is sampled and every output is driven at the rising edge of its
clock. ``rst_n`` and ``reg_rst_n`` are asynchronous at the pins.

1.2 Resets
----------

Both resets are active low. Each passes a two-stage synchronizer in every
domain that it resets and is then applied synchronously: ``rst_n`` in
``clk`` and, for the register port's front end, in ``reg_clk``, and
``reg_rst_n`` in ``reg_clk``. The minimum assertion lengths below cover the
synchronizers and one clock to clear every register.

.. table:: Reset lengths

   ==============  ==========================  =======================================
   Reset           Minimum length              Clears
   ==============  ==========================  =======================================
   ``rst_n``       8 cycles of ``clk``         everything in the ``clk`` domain
   ``reg_rst_n``   4 cycles of ``reg_clk``     the register port's front end
   ==============  ==========================  =======================================

While the core is in reset, and for two cycles after ``rst_n`` rises, the
unit transfers nothing. ``link_rx_credit``, ``link_tx_valid``,
``mesh_tx_valid`` and ``mesh_rx_ready`` are low from the third rising edge
of ``clk`` after ``rst_n`` falls, and ``reg_ack`` rises only for an
acknowledge that was already crossing when ``rst_n`` fell. In the first
cycle in which ``mesh_rx_ready`` can be high after reset a transfer is
accepted normally. SRAM contents are not cleared, but every tracker entry
is marked free, with generation 0 and no owed mark.

A core reset is a link restart. The adapter and the peer unit on the other
die must be reset over the same interval. They discard the flits and
responses in flight, their credit counts, the message framing and the peer
unit's trackers. The adapter sends nothing between the fall of ``rst_n``
and the first credit that the unit returns after reset. Responses to
requests sent before the reset never arrive. A flit offered on
``link_rx_valid`` while the core is in reset is lost. The mesh stop is
restarted over the same interval. It drops any message partly transferred
in either direction, and its first flit of each class after the reset is a
header.

At power-up both resets are asserted, and ``rst_n`` is released no
earlier than ``reg_rst_n``, so the register port's front end is in a known
state before the core can see a request.

``reg_req`` must be low while ``reg_rst_n`` is low. A reset of the
register port alone leaves the core running. An access in progress is
abandoned at the port: ``reg_ack`` and ``reg_rdata`` go low. A write whose
request had already reached the core is performed once, otherwise not at
all. The port accepts the next request once the core has closed the
abandoned handshake, which takes at most eight cycles of ``reg_clk`` after
``reg_rst_n`` rises.

A reset of the core alone leaves the register port's front end running.
``reg_ack`` can still rise up to and including the third rising edge of
``reg_clk`` after ``rst_n`` falls. Later than that it does not rise while
the core is in reset, nor before the third rising edge of ``clk`` after
``rst_n`` rises. An access that is waiting for its acknowledge completes
after the core leaves reset. A write whose ``reg_ack`` had not risen when
``rst_n`` fell is performed after the reset, again if the core had already
performed it, and its ``reg_ack`` does not fall before then. A write whose
handshake is still open at the fall can be performed again even if its
``reg_ack`` rose earlier. Every register write is idempotent, so a repeat
is harmless. The core's registers are at their reset values when the
repeated write is applied. A read across a core reset returns the whole
value from one side of the reset.

2. Ports
========

All widths are in bits. Delays are the budget outside the unit, counted
from the clock edge at the port registers.

.. table:: Ports

   ======================  ====  =====  ==========  ==========  ====================================
   Port                    Dir   Width  Edge        Delay       Function
   ======================  ====  =====  ==========  ==========  ====================================
   ``link_rx_valid``       in    1      west        612 ps      flit on ``link_rx_flit``
   ``link_rx_flit``        in    256    west        612 ps      flit from the adapter
   ``link_rx_credit``      out   3      west        612 ps      one credit per class per cycle
   ``link_tx_credit``      in    3      west        612 ps      one credit per class per cycle
   ``link_tx_valid``       out   1      west        612 ps      flit on ``link_tx_flit``
   ``link_tx_flit``        out   256    west        612 ps      flit to the adapter
   ``mesh_rx_valid``       in    3      east        380 ps      one-hot class of ``mesh_rx_flit``
   ``mesh_rx_flit``        in    256    east        380 ps      flit from the mesh stop
   ``mesh_rx_ready``       out   3      east        380 ps      ready per class, from flops
   ``mesh_tx_ready``       in    3      east        380 ps      ready per class
   ``mesh_tx_valid``       out   3      east        380 ps      bits 0, 1 on ``mesh_tx_flit``, bit 2
                                                                on ``mesh_tx_rsp_flit``
   ``mesh_tx_flit``        out   256    east        380 ps      REQ and SNP flits
   ``mesh_tx_rsp_flit``    out   256    east        380 ps      RSP flits
   ``mesh_tx_rsp_head``    out   1      east        380 ps      high with a header on ``mesh_tx_rsp_flit``
   ``ras_fence``           in    16     south       470 ps      partition fenced while high
   ``ras_done``            out   16     south       470 ps      partition's quarantine complete
   ``reg_req``             in    1      south       2.0 ns      register request level
   ``reg_we``              in    1      south       2.0 ns      write when high
   ``reg_addr``            in    16     south       2.0 ns      byte address
   ``reg_wdata``           in    32     south       2.0 ns      write data
   ``reg_ack``             out   1      south       2.0 ns      register acknowledge level
   ``reg_rdata``           out   32     south       2.0 ns      read data, valid while ``reg_ack``
   ``clk``                 in    1      south                   core clock
   ``rst_n``               in    1      south                   core reset
   ``reg_clk``             in    1      south                   register port clock
   ``reg_rst_n``           in    1      south                   register port reset
   ``scan_en``             in    1      south                   scan shift enable, low in use
   ``scan_in``             in    16     south                   scan chain inputs
   ``scan_out``            out   16     south                   scan chain outputs
   ======================  ====  =====  ==========  ==========  ====================================

``scan_out`` is low in the RTL and is connected to the chains when scan is
inserted. ``scan_en`` must be low in functional use.

3. Flits and messages
=====================

3.1 Message classes
-------------------

A flit belongs to one of three message classes: REQ (0), SNP (1) and RSP
(2). A message is one header flit followed by zero or two data flits of the
same class. The data-length field of the header gives the number of data
flits. Values 1 and 3 are reserved and are never sent. Flits of one class
stay in order in each direction.

3.2 Header format
-----------------

A header flit has the fields below. Bits 255 to 76 are carried unchanged
and are zero in every header that the unit makes. A data flit is 256 bits
of payload with no field.

.. table:: Header fields

   ==========  =====  ======================================================
   Bits        Width  Field
   ==========  =====  ======================================================
   1:0         2      class: 0 REQ, 1 SNP, 2 RSP (3 is never sent)
   2           1      header flag, 1 in every header
   8:3         6      opcode
   20:9        12     transaction ID
   28:21       8      source node
   36:29       8      destination node
   70:37       34     line address
   72:71       2      data length: 0 or 2 data flits
   75:73       3      status: 0 OK, 1 ERROR, 2 INVALID
   255:76      180    other, carried unchanged
   ==========  =====  ======================================================

The unit reads only the class, length and line address of REQ and SNP
headers, and the class, length, opcode bit 5 (header bit 8) and
transaction ID of RSP headers. Opcode bit 5 of an RSP tells a snoop
response (1) from a completion of a request (0).

3.3 Link framing
----------------

On the link a message's flits are contiguous: a header, then exactly as
many data flits as its length field gives, with no flit of another message
between them. ``link_rx_valid`` and ``link_tx_valid`` may be low between
any two flits. The first flit after reset is a header. A receiver counts
data flits from the header's length field. The exception of section 3.4
for ``mesh_tx_rsp_flit`` never applies to the link.

3.4 Mesh framing
----------------

On the mesh each direction has per-class valid and ready signals. A
transfer of class ``c`` happens in a cycle in which ``valid[c]`` and
``ready[c]`` are both high. At most one bit of ``mesh_rx_valid`` is high
in a cycle, since the classes share ``mesh_rx_flit``. At most one of
``mesh_tx_valid[1:0]`` is high, and ``mesh_tx_valid[2]`` is independent
of them. A sender may withdraw a flit or change class while it is not
accepted, so a blocked class never holds up another. Messages of
different classes may interleave flit by flit. Within a class the flits
of a message are contiguous and keep their order: the next message of
that class starts only after the last flit of the previous one. This
holds on ``mesh_rx_flit``, where the mesh stop must keep to it, and on
``mesh_tx_flit``.

``mesh_tx_rsp_flit`` has one exception. A header-only error response
(section 8.3) may stand between two flits of a healthy RSP message, that
is after its header or between its two data flits. Nothing else stands
inside a message: a message with data flits never starts inside another,
and the flits of each message keep their order. ``mesh_tx_rsp_head`` is
high with every header flit on ``mesh_tx_rsp_flit``, low with every data
flit, and low while ``mesh_tx_valid[2]`` is low, so the mesh stop tells an
inserted header from a data flit without counting. It comes from a flop,
with the timing of ``mesh_tx_rsp_flit``.

``mesh_tx_ready[2]`` must not depend on the flit offered or on
``mesh_tx_rsp_head``: a mesh stop that raises it takes an inserted header
as readily as a data flit. No output of the unit depends on
``mesh_tx_ready`` in the same cycle. Unlike REQ and SNP on
``mesh_tx_flit``, an RSP flit offered on ``mesh_tx_rsp_flit`` stays offered
until it is transferred, with the one exception of section 8.3.

4. Link interface
=================

4.1 Receive credits
-------------------

The receive buffer holds 128 flits in three class regions. The unit
returns one credit on ``link_rx_credit[c]`` for every flit of class ``c``
that leaves the buffer. After reset it returns the whole region, one
credit per class per cycle, starting in the cycle after the two cycles of
section 1.2.

.. table:: Receive regions

   =====  =====  ================
   Class  Flits  Initial credits
   =====  =====  ================
   REQ    48     48
   SNP    32     32
   RSP    48     48
   =====  =====  ================

The adapter sends a flit of class ``c`` only while it holds a credit of
that class, and starts a message only while it holds credits for all its
flits. A flit sent without a credit is a protocol error and its effect is
undefined.

4.2 Transmit credits
--------------------

The unit counts the adapter's credits per class. Each cycle in which
``link_tx_credit[c]`` is high adds one credit of class ``c``. The counts
are zero after reset and never exceed 127. The unit starts a message on
``link_tx`` only when it holds credits for all its flits, and spends one
credit per flit. A credit given in cycle ``t`` can be spent by a message
that leaves on ``link_tx_flit`` in cycle ``t + 9`` or later.

The adapter gives no credit before the first credit that the unit returns
after reset. It must be able to give at least three credits of each
class.

5. Traffic through the unit
===========================

5.1 Inbound (link to mesh)
--------------------------

Every flit received on the link leaves on the mesh in the order of its
class, unless its message is blocked (section 6) or is a response that
finds no entry (section 7.3). REQ and SNP flits leave on ``mesh_tx_flit``
with ``mesh_tx_valid[0]`` or ``[1]``, RSP flits on ``mesh_tx_rsp_flit``
with ``mesh_tx_valid[2]``. While REQ and SNP flits both wait, a
round-robin arbiter shares ``mesh_tx_flit`` between them in the cycles in
which ``mesh_tx_ready[1:0]`` is high, so neither class carries more than
two flits in a row, even when cycles without a transfer fall between them.

A flit that arrives in cycle ``t`` on an idle unit, with the mesh ready,
is on the mesh port in cycle ``t + 7``. The range decision for a header is
made two cycles after it is registered at the west edge.

A REQ or SNP header is forwarded unchanged. An RSP header is matched with
its tracker entry and leaves with its transaction ID and destination node
restored (section 7.3). Data flits are forwarded unchanged.

5.2 Outbound (mesh to link)
---------------------------

Every flit accepted on ``mesh_rx`` leaves on ``link_tx`` with its class in
the order of its class, unless its message is blocked. A message starts on
the link only when all of its flits have been accepted and the unit holds
link credits for all of them, so its flits leave in consecutive cycles.
Messages of different classes, and the error completions of section
6.3, leave in an order chosen by round-robin arbitration. While an RSP
message waits for RSP credits in its turn, error completions wait as
well, so that they cannot take every RSP credit. A flit accepted in
cycle ``t`` by an idle unit with credits, for a message of one flit, is
on ``link_tx_flit`` in cycle ``t + 7``.

An outbound REQ header is given a request-tracker entry, and its
transaction ID is replaced by the entry's tag (section 7.1). An outbound
SNP header is given a snoop-tracker entry in the same way. RSP headers and
data flits are forwarded unchanged.

5.3 Throughput
--------------

With the mesh and the adapter always ready and enough credits, the unit
carries one flit per cycle in each direction, which is 272 Gb/s each way at
1.0625 GHz. While the walk runs (section 8.1), inbound RSP headers leave
the receive buffer in at most three cycles of four, so a stream of
header-only responses then passes at three flits in four.

Traffic of one class never waits for a full queue of another class, except
that inbound REQ and SNP headers wait while the error-completion queue
toward ``link_tx`` is full. That queue holds four completions and drains
only as the adapter gives RSP credits.

6. Range filter and fences
==========================

6.1 Range table
---------------

The range table has ``RANGES`` entries (16 in this build; the parameter
allows 16 to 48). Each holds a 34-bit base, a 34-bit limit, a 4-bit
partition and an enable. All entries are disabled after reset.

The partition of a REQ or SNP header is that of the lowest-numbered enabled
range with base <= line address <= limit. A header that hits no range, or
whose partition is fenced, is blocked.

A range is written through staging registers and committed by one write to
``RANGE_COMMIT`` (section 9). A header whose compare stage comes after the
commit's clock edge sees the whole new range, one whose compare stage
comes earlier sees the whole old range. No header sees a mix of the two.

6.2 Fences
----------

``ras_fence[p]`` high fences partition ``p``. A header whose fence check
falls in the cycle after the edge at which ``ras_fence[p]`` is first
sampled high, or later, is blocked if its partition is ``p``. The fence is
lifted in the same way when ``ras_fence[p]`` falls.

6.3 Blocked headers
-------------------

A blocked header is not forwarded, its data flits are dropped, and a
response goes back to the sender:

.. table:: Responses to blocked headers

   ==========  ===========  ================================  ==========
   Direction   Header       Response                          Where
   ==========  ===========  ================================  ==========
   inbound     REQ          error completion                  ``link_tx``
   inbound     SNP          invalid snoop response            ``link_tx``
   outbound    REQ          error completion                  ``mesh_tx_rsp_flit``
   outbound    SNP          invalid snoop response            ``mesh_tx_rsp_flit``
   ==========  ===========  ================================  ==========

Both responses are RSP headers with no data. Their fields are these:

.. table:: Error response fields

   ==================  =================================  =================================
   Field               Error completion                   Invalid snoop response
   ==================  =================================  =================================
   opcode              0x00                               0x20
   transaction ID      the blocked header's               the blocked header's
   source node         ``CONFIG.NODE_ID``                 ``CONFIG.NODE_ID``
   destination node    the blocked header's source        the blocked header's source
   line address        the blocked header's               the blocked header's
   data length         0                                  0
   status              1 (ERROR)                          2 (INVALID)
   ==================  =================================  =================================

The source node of a response toward ``mesh_tx_rsp_flit`` is the
``NODE_ID`` held when that response becomes the next one to be offered,
so a later write of ``CONFIG`` does not change a response on the port.
An inbound blocked header's response joins the outbound link stream
between messages. An outbound blocked header keeps its tracker entry,
marked unsent, and is answered by the quarantine walk (section 8); its
response is an error response in the sense of section 8.3. Each blocked
header adds one to its direction's ``BLOCKED`` counter.

7. Trackers
===========

7.1 Tags
--------

The request tracker has 1,024 entries and the snoop tracker 256. Each entry
has a busy bit, a generation and a mask of owed generations. An outbound
header's transaction ID is replaced by a tag made of the entry's index and
generation.

.. table:: Tag format

   ===============  ======================  =======================
   Tracker          Bits 11:10 or 11:8      Bits 9:0 or 7:0
   ===============  ======================  =======================
   request          generation (2 bits)     index (10 bits)
   snoop            generation (4 bits)     index (8 bits)
   ===============  ======================  =======================

The entry keeps the original transaction ID, the source node (the
requester), the opcode, the partition and the line address. Index bits
[1:0] (request) or bit [0] (snoop) select the bank, so consecutive
allocations usually fall in different banks. Which free entry an
allocation takes is otherwise free; the testbench must not assume an
order.

7.2 Allocation and generations
------------------------------

An entry is free when it is not busy and at least one of its generations
is not owed. An allocation uses the entry's current generation if it is
not owed, else the next generation after it that is not owed. The
generation advances by one each time an entry is freed. An unsent entry
(section 6.3) is busy until the walk answers it. When every entry is busy
or fully owed, outbound REQ headers wait on the mesh (REQ ready falls once
the queue fills); SNP headers likewise on the snoop tracker. Traffic of
other classes keeps flowing. Section 8.4 covers a tracker that fills with
unsent entries.

7.3 Responses
-------------

An inbound RSP header with opcode bit 5 low is looked up in the request
tracker, one with bit 5 high in the snoop tracker, using its transaction ID
as the tag. One of three outcomes follows:

.. table:: Response outcomes

   ======================================  ===========================================  ==============
   Entry state                             Action                                       Counter
   ======================================  ===========================================  ==============
   busy, same generation, sent             forwarded with transaction ID and            none
                                           destination node restored; entry freed
   tag's generation owed                   dropped with its data; owed mark cleared     ``LATE_RSP``
   anything else                           dropped with its data                        ``STALE_RSP``
   ======================================  ===========================================  ==============

A response that matches a busy entry is forwarded even when the entry's
partition is fenced and the walk has not reached it yet. Each entry
completes exactly once, either by its response or by the walk, whichever
comes first at the entry.

Aliasing remains possible only for a response that arrives after its entry
was freed by an earlier response carrying the same tag (a duplicate), and
only once the entry has been reused as many times as it has generations
that are not owed (four, or sixteen for the snoop tracker, while none is
owed).

7.4 Owed generations
--------------------

When the walk frees a sent entry, the entry's generation is marked owed.
The mark is cleared by the late response that carries it, by a write of 1
to ``OWED_CLEAR`` or by a core reset. An index stays usable through its
other generations. ``OWED_CLEAR`` clears the marks of every partition, so
software writes it only when no response to a request that the walk
answered can still arrive, for example after a link restart of the peer.
A mark that the walk sets in the cycle of an ``OWED_CLEAR`` survives it.

8. Quarantine
=============

8.1 Walk
--------

The quarantine walk visits the 256 rows of the request tracker (four
entries per row, one in each bank) and the 128 rows of the snoop tracker
(two entries per row) in one circular sweep. A circle takes 256 steps.
Each step reads one row ``r`` of the request tracker, and the steps with
an even ``r`` also read row ``r / 2`` of the snoop tracker, so a circle
visits every request row and every snoop row once, wherever it starts.
The walk runs while any partition is fenced and not yet done, or any
unsent entry exists. It serves a mask of the fenced partitions. A
partition whose fence rises during a walk joins the mask at the current
row and is served for one whole circle from there.

At each step every busy, sent entry of the rows read whose partition is
in the mask is freed and answered; these answers are the circle's
responses. Every unsent entry of the rows read is freed and answered too
when the unit has room to hold its answer; otherwise it stays busy and
unsent until a later visit (section 8.4). While a circle is open a step
is never held back by unsent entries; with no circle open the walk steps
only when it has room for every unsent answer that the step can find. The
answer is an error response: an error completion for
a request entry and an invalid snoop response for a snoop entry, with the
fields of section 6.3 taken from the entry (transaction ID and requester
restored). Walk steps happen at most once every four cycles.

8.2 Done
--------

``ras_done[p]`` rises when partition ``p``'s circle is complete and every
error response of ``p`` found by it has left on ``mesh_tx_rsp_flit``.
``ras_done[p]`` is low from the edge that first samples ``ras_fence[p]``
low. Unsent entries of ``p`` created after the fence are answered by the
walk but do not delay ``ras_done[p]``.

When ``ras_fence[p]`` falls during a walk, ``p`` leaves the mask. Entries
that the walk has freed are still answered; entries not yet visited stay
busy and complete by their own responses. When ``ras_fence[p]`` rises
again, ``p`` joins the mask at the current row for a new circle.

8.3 Share of the response channel
---------------------------------

An RSP slot is a cycle in which ``mesh_tx_ready[2]`` is high; cycles with
it low are not slots and are not counted. Error responses are the walk's
answers: responses for fenced partitions, drained snoops and the answers
to unsent entries. Healthy flits are the flits of RSP messages forwarded
from the link. A healthy flit waits from the third cycle after its credit
returns on ``link_rx_credit`` until it is transferred. On
``mesh_tx_rsp_flit`` these rules hold in every slot:

* An error response is transferred only in a slot whose previous slot
  carried no error response. A slot in which nothing is transferred
  carries none.
* While healthy flits wait, every slot that carries no error response
  carries a healthy flit. With both waiting, error responses and healthy
  flits alternate exactly, one each in turn, whatever the length of the
  healthy messages.
* An error response may stand between two flits of a healthy message,
  and ``mesh_tx_rsp_head`` marks it (section 3.4).
* The flit offered in cycle ``t + 1`` is chosen at the clock edge that
  starts that cycle, from the inputs of cycle ``t`` and the unit's state.
* An offered flit stays on the port until it is transferred. The one
  exception: an error response offered between two flits of a healthy
  message, and not transferred in 16 consecutive cycles, is withdrawn.
  From the 17th cycle, or from the cycle after the message's next data
  flit reaches the unit's output register if that is later, the unit
  offers that data flit in its place and keeps it until it is transferred,
  and the error response follows in a later slot under the rules above. A
  mesh stop that keeps ``mesh_tx_ready[2]`` independent of the flit sees a
  withdrawal only when it holds that ready low for 16 cycles.

Within the error share the circle's responses come first. When the unit
chooses the next error response to offer, it takes an answer to an unsent
entry only if no circle response is waiting. A chosen answer is not
replaced, so at most one answer to an unsent entry is sent in a slot that
a circle response found later could have taken. Unsent entries therefore
take only the error slots that the circle leaves, and blocked REQ and SNP
headers that arrive during a walk do not stretch it.

With ``mesh_tx_ready[2]`` high, 1,024 busy request entries of the fenced
partitions are all answered, and each fenced partition's ``ras_done``
rises within 2,400 cycles of its own fence. This holds with healthy
responses of any length waiting and with blocked headers of the fenced
partitions arriving at any rate. The 1,024 answers take 2,048 cycles of
slots, and the rest covers the walk's start and the pipeline. Each drained
snoop adds up to two cycles. Meanwhile healthy flits, while they wait,
take at least every other slot.

8.4 Unsent entries and a full tracker
-------------------------------------

An unsent entry keeps its tracker entry until the walk answers it. While
a circle is open its responses have the error share first, so unsent
entries are answered only in the error slots that it leaves, and a walk
over a tracker full of entries of fenced partitions leaves none. Blocked
headers meanwhile keep taking free entries, including those that the walk
has just freed, as unsent entries.

When every entry of a tracker is busy, sent or unsent, or fully owed, its
class waits on the mesh as in section 7.2: the outbound REQ queue (or SNP
queue) fills and ``mesh_rx_ready[0]`` (or ``[1]``) falls. Every header of
that class waits behind the first one that waits, whatever its partition,
because a class keeps its order. The other classes keep flowing. Healthy
RSP messages keep moving in both directions, and on ``mesh_tx_rsp_flit``
they keep the share of section 8.3.

Once the last circle has ended, the unsent entries have the whole error
share, up to one answer per two RSP slots, and the walk reaches each of
them within one more circle of steps. Each answer frees one entry,
and the waiting class goes on as entries come free. A stream of blocked
headers can thus slow its own class and other headers of that class, but
not the walk, not ``ras_done`` and not another class.

9. Register port
================

9.1 Handshake
-------------

The register port is a four-phase handshake on ``reg_clk``. The requester
sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``,
holding all four until it sees ``reg_ack`` high. The unit performs the
access and raises ``reg_ack``; for a read, ``reg_rdata`` is valid while
``reg_ack`` is high. The requester then lowers ``reg_req``, and the unit
lowers ``reg_ack``. A new request may start once ``reg_ack`` is low.
``reg_rdata`` is zero while ``reg_ack`` is low. A write returns the
register's value from before the write. An access takes about four
``reg_clk`` cycles and a few ``clk`` cycles from ``reg_req`` to
``reg_ack``.

Accesses are performed in the order of their handshakes. A register write
is visible to a read whose handshake starts after the write's
acknowledge. Addresses are byte addresses of 32-bit registers; bits [1:0]
are ignored. A read of an unmapped address returns zero, and a write to
one is acknowledged and has no effect.

9.2 Register map
----------------

.. table:: Registers

   =========  ==================  ======  ==========================================================
   Address    Name                Access  Contents
   =========  ==================  ======  ==========================================================
   0x0000     ``ID``              RO      0x4C49_5101
   0x0004     ``CONFIG``          RW      [7:0] ``NODE_ID``, the source node of the unit's responses
   0x0008     ``FENCE_STATUS``    RO      [15:0] fenced partitions, [31:16] ``ras_done``
   0x000C     ``TX_CREDITS``      RO      [6:0] REQ, [14:8] SNP, [22:16] RSP transmit credit counts
   0x0010     ``STALE_RSP``       RO      [15:0] request tracker, [31:16] snoop tracker
   0x0014     ``LATE_RSP``        RO      [15:0] request tracker, [31:16] snoop tracker
   0x0018     ``BLOCKED``         RO      [15:0] inbound headers, [31:16] outbound headers
   0x001C     ``COUNTER_CLEAR``   WO      write 1 to bit 0 to clear the three counter registers
   0x0020     ``OWED_CLEAR``      WO      write 1 to bit 0 to clear every owed mark
   0x0040     ``RANGE_BASE_LO``   RW      staged base [31:0]
   0x0044     ``RANGE_BASE_HI``   RW      staged base [33:32] in [1:0]
   0x0048     ``RANGE_LIMIT_LO``  RW      staged limit [31:0]
   0x004C     ``RANGE_LIMIT_HI``  RW      staged limit [33:32] in [1:0]
   0x0050     ``RANGE_ATTR``      RW      staged partition in [3:0], enable in [8]
   0x0054     ``RANGE_COMMIT``    WO      [5:0] index: copies the staging registers into that range
   0x0100     ``RANGE_n``         RO      range ``n`` at 0x0100 + 0x20 n: base lo, base hi,
                                          limit lo, limit hi, attributes at offsets 0x0 to 0x10
   =========  ==================  ======  ==========================================================

Write-only registers and all fields not named read as zero. Every register
resets to zero. The counters are 16 bits wide and stop at 0xFFFF. A
counter that is cleared and incremented in the same cycle is cleared.
``STALE_RSP`` and ``LATE_RSP`` count a dropped response one cycle after
its tracker lookup. A commit with an index of ``RANGES`` or more is
ignored. ``RANGE_n`` returns the committed range. ``FENCE_STATUS`` shows
``ras_fence`` as sampled by the unit.

10. Where requests meet
=======================

The outcomes below hold wherever two requests meet on one resource. Each
is tested by the testbench.

.. table:: Outcomes of meeting requests

   ==============================================  ================================================
   Case                                            Outcome
   ==============================================  ================================================
   response and walk on one entry                  the first to reach the entry's commit completes
                                                   it; the other finds it free (the response is
                                                   then late or stale, the walk skips it)
   allocation and lookup on one bank               both proceed; the lookup has the bank, the
                                                   allocation's write waits in the bank's buffer
                                                   and a lookup or walk of that entry sees it
   allocation and walk on one row                  an entry allocated in the walk step's cycle is
                                                   not seen by that step
   two fences in one cycle or one apart            both join the mask; each gets its own circle
                                                   and its own ``ras_done``
   fence falls and rises during a walk             a new circle from the current row
   range commit and a header                       the header sees the whole old or the whole new
                                                   range (section 6.1)
   register write and read                         in handshake order (section 9.1)
   fence and a header in flight                    the header's fence-check cycle decides
                                                   (section 6.2)
   reset and a register handshake                  section 1.2
   reset and a link transfer                       section 1.2 (link restart)
   late response and ``OWED_CLEAR`` in one cycle   the mark is cleared; the response counts as late
   two responses with one tag                      the first completes the entry, the second is
                                                   stale within the bound of section 7.3
   error response and an open healthy RSP message  the error may stand between two of its flits on
                                                   ``mesh_tx_rsp_flit``, marked by
                                                   ``mesh_tx_rsp_head`` (sections 3.4, 8.3)
   circle response and an unsent entry's answer    the circle response is chosen first (section 8.3)
   ==============================================  ================================================
