==========================================
Naseberry-LIQ design specification
==========================================

Naseberry-LIQ is the coherent-link isolation and quarantine unit of the
partitioned server processor. One unit sits on each coherent die-to-die
link, between the link layer's adapter (west) and the mesh stop (east). It
passes one 256-bit flit per cycle each way at 1.0625 GHz, filters every
request and snoop header against a range table, tracks what the local side
sends across the link, and fences a faulted partition while the other 15
keep flowing. The behaviour at the ports and registers is given in the
Naseberry-LIQ interface specification. This document gives the
micro-architecture, the floorplan, the clocking and the budgets.

The design is one flat level, ``naseberry_liq``, on ASAP7 reduced to the
metal stack M1 to M7. Module names start with ``liq_``.

1. Pipelines
============

1.1 Inbound
-----------

The inbound pipeline runs from the link to the mesh. Stages are counted
from the cycle in which a flit is on ``link_rx_flit``.

.. table:: Inbound stages

   =====  =====================================================================
   Stage  Work
   =====  =====================================================================
   I0     input register at the west edge
   I1     receive-buffer write; range compare of a REQ or SNP header
   I2     range select; decision queued beside the header; receive-buffer read
          and the read head's decision
   I3     read data registered; fence check; tracker lookup address for RSP
   I4     tracker read, bank mux, entry check and commit; outcome registered
   I5     keep or drop; header restore; write into the class's output queue
   I6     output register; the flit is on the mesh port in the next cycle
   =====  =====================================================================

The receive-buffer read at I2 is the inbound stall point. Nothing after it
stalls. A class's head flit is read only when all of these hold:

- the class's output queue has room for the flit and for every flit of
  that class already between I3 and I5;
- for a REQ or SNP header, a slot can be reserved in the error-completion
  queue toward ``link_tx``;
- for an RSP header, the cycle two later (its I4) is not a walk slot.

Among the classes whose head may be read, a round-robin arbiter picks one.
A blocked header's data flits are read and dropped at I3, and their credits
are returned like those of any other flit.

1.2 Outbound
------------

The outbound pipeline runs from the mesh to the link. A flit accepted in
cycle ``t`` is written into its class queue at the end of ``t``.

.. table:: Outbound stages

   =====  =====================================================================
   Stage  Work
   =====  =====================================================================
   O0     issue from the class queues or the error-completion queue
   O1     range compare of a REQ or SNP header
   O2     range select
   O3     fence check; tracker allocation; tag registered in the tracker
   O4     link merge: a blocked message becomes bubbles; tag rewrite
   O5     output register; the flit is on the link port in the next cycle
   =====  =====================================================================

O0 is the outbound stall point. It starts a message only when all of its
flits are in the class queue and link credits for all of them are taken,
and a REQ or SNP header only with an entry and write-buffer room reserved
in its tracker. Inbound error completions are a fourth source at O0 and
join between messages. A round-robin arbiter picks among the four sources.
Once a message starts, its flits issue in consecutive cycles.

The complete and credit conditions of each class are registered, so the
arbiter starts from flops. Both are computed from the count and head length
that follow the cycle's pop. The credit condition uses the count after the
cycle's spend and leaves out credits counted in that cycle, so a credit can
start a message one cycle after it appears in the count. Credits leave the
count only at O0, so the registered condition never claims more credits
than the count holds.

Error completions and RSP messages share the RSP credits. A completion
needs one credit and an RSP message needs one for every flit, so the two
sources take turns on the credits. While the RSP source has the turn and
its head message is whole in the queue but not yet credited, completions
wait and the credits that arrive are kept for that message. Issuing the
RSP message passes the turn to the completions, and issuing a completion
passes it back. REQ and SNP grants leave the turn as it is. The RSP source
holds the turn after reset. When the RSP credits suffice, the order is
that of the round robin alone.

A header blocked at O3 gives back the link credits of all its flits, keeps
its tracker entry marked unsent, and its data flits become bubbles at O4.
The walk answers the unsent entry (section 3).

1.3 Queues
----------

The queue depths below let each class run at one flit per cycle alone,
counting the flits in flight between the stall point and the queue.

.. table:: Queue depths

   ================================  ===============  =========================
   Queue                             Depth            Entry
   ================================  ===============  =========================
   receive buffer, REQ region        48 flits         256 bits in SRAM
   receive buffer, SNP region        32 flits         256 bits in SRAM
   receive buffer, RSP region        48 flits         256 bits in SRAM
   mesh transmit, per class          5 flits          256 bits
   mesh receive, per class           6 flits          256 bits
   inbound error completions         4 headers        55 bits
   walk error responses              16 responses     error fields and partition
   tracker write buffer, per bank    4 entries        row and 64-bit entry
   ================================  ===============  =========================

``mesh_rx_ready[c]`` is a flop. It is high when the class queue can take
two more flits, which covers the flit that may arrive while the flop
updates.

2. Trackers
===========

2.1 Organization
----------------

.. table:: Tracker organization

   ===================  ==================  =================
   Item                 Request tracker     Snoop tracker
   ===================  ==================  =================
   entries              1,024               256
   banks                4 x 256x64          2 x 128x64
   bank select          index [1:0]         index [0]
   generation           2 bits              4 bits
   owed mask            4 bits              16 bits
   bits per entry       8                   22
   bank chosen          at O0               at O3
   ===================  ==================  =================

The 64-bit entry holds the original transaction ID [11:0], the requester
(source node) [19:12], the opcode [25:20], the partition [29:26] and the
line address [63:30].

2.2 Bank schedule
-----------------

Each bank performs one access per cycle. Every state change of an entry
happens in one commit per cycle, at the end of the cycle in which its bank
is read, so each entry completes exactly once. The priority in each bank
is:

1. the walk, in a walk slot;
2. a lookup at I4;
3. the oldest posted write.

A walk slot is a cycle whose phase counter (a free-running 2-bit count
from reset) is 3 and for which the sequencer planned a walk step two
cycles earlier. Planned walk slots are announced two cycles ahead, so the
receive-buffer read at I2 never sends an RSP header into one, and a walk
slot never meets a lookup. Lookups therefore take at most three cycles in
four while a walk runs, and the walk takes one step every four cycles.

A posted write waits while its bank is busy with lookups or the walk. One
stream of single-flit RSP headers to one bank can hold that bank for as
long as the stream lasts, so a posted write there waits until the stream
ends. This costs bandwidth only: allocation keeps to banks with
write-buffer room, and no write is lost.

When SNP headers and snoop responses both run at one flit per cycle, the
snoop tracker's two banks see one lookup and one posted write in every
cycle, and no access is spare. The bank that is not read must then drain
a write in every cycle, because a cycle in which it has none adds one
write to the two buffers for good. The snoop tracker therefore chooses
the bank late (section 2.3), so that once both buffers hold a write,
neither runs dry while the stream lasts.

2.3 Allocation
--------------

In the request tracker, O0 reserves a bank for each REQ header it issues,
by round-robin among the banks in which both the free entries and the
write-buffer room exceed the reservations still in flight to O3. At O3
the header takes the index that its reserved bank holds, and the entry
is posted to the bank's write buffer. Lookups and walk reads compare their
row with the buffer and take the youngest match. The tag comes from the
state flops and is registered in the tracker at the end of O3, and
``liq_link_tx`` writes it into the header on the way into O5.

The entry's busy flag is set at the end of O3, and its generation and
unsent flag are cleared there. The bank writes them from its allocation
register in the next cycle, and a read of the entry in that cycle ORs the
register in. The generation therefore reaches only a few flops in the
cycle that reads it.

Each bank holds two free indices, the candidate and a spare behind it, as
row numbers and the candidate also as a one-hot vector, so the tag and the
state read behind it start at flops. An allocation takes the candidate and
the spare moves up. A search of two registered stages refills whichever is
empty, one index per cycle. The first stage finds the lowest free row of
each group of 16 rows, with the held rows masked out, and registers it
beside the group. The second picks the lowest group that offers a row. The
row it picks is masked in the first stage only from the next cycle on, so
each group also searches without the row it offers and keeps that result
when its offer is taken. An entry leaves the free set only by allocation,
so the held indices and the offers stay free until they are given out.

A freed entry reaches the free count in the cycle it reaches the state
flops, and can be held two cycles later. A reservation made on that count
allocates at O3 three cycles after O0, so the admission needs no margin for
the search. A bank refills one index per cycle, so it can allocate in
every cycle. It does not give out its indices in order of row, which the
interface specification, section 7.1, leaves open. That an allocation
always takes a free candidate, and that a bank with a free row is never
without a candidate for more than two cycles, is proved for every
reachable state of a tracker of two banks of four rows, with the bank
chosen at O0 and with it chosen at O3.

The snoop tracker reserves at O0 without a bank and chooses the bank at
O3. A reservation is taken when, counting it, the reservations in flight
(k) fit either both banks together or one bank alone. Both banks fit
together when each has at least k free entries and the two write buffers'
writes plus k are at most 8, so the emptier buffer always has a slot. One
bank fits alone when it has at least k free entries and its writes plus k
are at most 4. The bank is registered in the cycle before O3, because
the allocation enable reaches every row of the bank. While both banks fit
together, the header goes to the bank whose buffer holds fewer writes at
the start of O3, and a tie goes to the bank that did not take the last
allocation. Otherwise it goes to the bank that fits alone. Either rule
keeps the condition for the reservations still in flight. Because the
choice is registered only one cycle ahead of O3, the free entries in
these conditions come from a count that follows the bank's free count two
cycles late and saturates at 7, so every entry counted can already be
held.
For the choice at O3 the same proof also covers allocations held back
past O3, and shows that the chosen bank always has room in its write
buffer and that the reservations in flight always fit.

2.4 Lookup
----------

At I3 the tag of an RSP header is registered as the bank address. At I4
the bank's data, the write-buffer match and the entry's state flops are
combined and the outcome of the interface specification, section 7.3, is
committed. The state flops are written in the cycle after the commit, with
a bypass for an access to the same entry. The bypass select is registered
at the end of I3 from the compare of the new row with the previous one.
Each write-buffer slot's row match is registered there as well, from the
next slot row and the next accessed row, so neither compare lies in the
I4 read.

Each bank registers its hit and late outcome at the end of I4, and the
tracker gives hit, stale and late at I5 from those flops. The entry's
transaction ID and requester are registered in the tracker at the end of
I4 as well, because the lookup takes most of the cycle. The flit's valid,
class, header, lookup and snoop flags are registered into I5 with the
flit. At I5 ``liq_mesh_tx`` keeps a response that hit and drops one that
missed together with its data flits, restores the header and writes the
class queue. The stale and late counters therefore count a response at
the end of its I5.

An entry freed by a lookup or the walk joins the bank's free count in the
cycle after the access, which is when it joins the state flops. The count
takes it from the commit register and from the state that the access
read, so the entry check does not feed the count.

Every bank that is read also registers the row as a one-hot vector at I3,
so the state read at I4 needs no decode. The read, and the candidate's
generation and owed mask, are ORs within each 16-row group, kept as nets
in synthesis, and then across the groups. Flat reductions over all rows
were merged by synthesis across the whole bank and made the bank's wiring
overflow at global routing (Run 28: the tracker's row-state reads by row group).

2.5 Walk access
---------------

A walk step reads one row of every bank of both trackers in the walk slot.
In the same cycle each entry of the row that is busy and either unsent or
of a partition in the walk mask is freed: busy and unsent clear, the
generation advances, and a sent entry's old generation is marked owed. The
partition is looked up in the mask for each write-buffer slot and for the
SRAM data, and the bit is picked with the entry data. The
entries' response fields go to the sequencer's error-response queue at the
end of the cycle.

Each bank counts its unsent entries. An allocation with ``alloc_unsent``
adds one, and a walk step that frees an unsent entry takes one away.
``unsent_any`` is the registered OR of the counts that are not zero.

2.6 Bank registers
------------------

Each bank of both trackers has the registers below besides its state flops
and write buffer.

.. table:: Bank registers

   ======================  ===========  ===================================================
   Register                Bits         Loaded
   ======================  ===========  ===================================================
   next index, row         8 or 7       every cycle
   next index, one-hot     256 or 128   every cycle, clear in reset or with no free entry
   accessed row, one-hot   256 or 128   when the bank is read
   commit bypass select    1            every cycle, cleared by reset
   allocation bypass       1            every cycle
   allocation register     3 or 5       when the bank allocates
   held row masks          48 or 32     every cycle
   write-buffer row match  4            every cycle
   lookup outcome          2            every cycle, cleared by reset
   freeing access          2            every cycle, cleared by reset
   unsent count            9 or 8       every cycle, cleared by reset
   ======================  ===========  ===================================================

The allocation register holds the generation and the unsent flag. Each
tracker also registers the bank and row of its last allocation when
``alloc_valid`` is high, and the bank that allocated in every cycle. With
the banks' generations they form the tag. In place of the request
tracker's bank order and per-bank reservations, the snoop tracker keeps
the chosen bank, the last bank allocated and the delayed free counts
(two stages of 3 bits per bank).

3. Quarantine sequencer
=======================

The sequencer samples ``ras_fence`` every cycle into the fence register,
which the fence checks at I3 and O3 read. It owns one walk pointer (a
request-tracker row, 0 to 255; the snoop row is its low seven bits) and,
for each partition, a count of the steps left in its circle.

When a partition's fence is first seen high, the partition enters the mask
with 256 steps left. Each walk step lowers every non-zero count. A
partition whose count reaches zero leaves the mask. Its ``ras_done`` rises
once no error response of that partition remains in the queue, and falls
when its fence falls. A response leaves the queue only when it transfers
at the port (``err_taken``), so ``ras_done`` never runs ahead of the port.
Each queue entry carries an unsent flag, and answers to unsent entries do
not hold ``ras_done`` back. A fence that falls clears the partition's
count and mask bit.

A step is planned only when the error-response queue has room for six
responses (four request entries and two snoop entries). The walk runs
while the mask is not empty or either tracker has an unsent entry.
Because no response is pushed between planning and the walk slot, the
tail row is empty at the slot. The queue pointers and counts are worked
out for both outcomes of the step, and the walk results select one at
the end of the cycle.

The error-response queue feeds the RSP class of ``mesh_tx``. Its head
register also holds ``CONFIG.NODE_ID`` as sampled when the head was
loaded, and the error header is built from that register, so a later write
to ``CONFIG`` does not change a response that is already chosen. The mesh
transmit arbiter grants it only in an RSP slot whose previous slot carried
no error response, and otherwise gives the slot to a waiting healthy
response. ``mesh_tx`` keeps a copy of the head beside its healthy output
register and loads it only while no error response is offered, so an
offered error response keeps its bits until it is transferred or withdrawn
(interface specification, section 8.3). With a full tracker of one fenced
partition the walk needs 1,024 cycles for its circle, and the responses
need 2,048 RSP slots, so the responses set the time. About 2,060 cycles
follow from that, against the 2,400-cycle limit.

4. Register port and crossing
=============================

The register port's front end runs on ``reg_clk``. It captures
``reg_we``, ``reg_addr`` and ``reg_wdata`` when ``reg_req`` is first seen
high and holds them while a request level crosses to ``clk`` through a
two-stage synchronizer. The core performs the access in one ``clk`` cycle,
holds the read data, and raises an acknowledge level that crosses back
through another two-stage synchronizer. The front end then registers the
read data and raises ``reg_ack``. The held address, data and read data are
stable for at least two destination cycles before the level that
qualifies them is seen, so they cross as held bundles.

The front end raises its request level only while the returning
acknowledge level is low, so a reset of the register port alone closes the
handshake cleanly.

The front end sees a core reset through its own two-stage synchronizer of
``rst_n`` on ``reg_clk``. The reset clears the acknowledge level, but an
acknowledge that it cuts short can still arrive at the front end
afterwards. From the moment the front end sees the reset, it ignores the
acknowledge until it has seen it low with the core out of reset. An access
that is open at that moment keeps its request level high, even if
``reg_ack`` has already risen, until the acknowledge of the repeated
access arrives. The core performs the access again because reset clears
its performed flag. An access answered before the front end saw the reset
keeps its read data, and any later answer samples the read data of the
repeated access (interface specification, section 1.2).

5. Resets, clock gating and scan
================================

Each reset passes ``liq_reset_sync``, two flops clocked by the domain that
it resets, and is applied synchronously, because the kit's scan flops have
no reset pin. ``rst_n`` has a second synchronizer in ``reg_clk`` for the
register port's front end. SRAM contents are not reset.

Every register of eight bits or more that loads under an enable is clocked
through ``liq_clock_gate``, which holds the kit's integrated clock gate
with its test enable on ``scan_en``. A gate is open while its domain is in
reset, so that synchronous reset reaches the registers behind it.

Every flop is replaced by its scan twin before placement and stitched into
one of 16 chains; the ``reg_clk`` flops form a chain of their own. A
synchronizer's first stage is stitched just before its second stage, so
that its output reaches that flop alone in shift too. Chains shift at 100
MHz on both clocks with ``scan_en`` high. The flops behind one clock gate
follow each other in a chain, so that few shift paths cross between
branches of the clock tree, and every shift path that is short of hold
gets hold buffers at its SI pin.

6. Unit boundaries
==================

6.1 Units
---------

The RTL has one module per file.

.. table:: Units

   =========================  ==========================================================
   Module                     Contents
   =========================  ==========================================================
   ``naseberry_liq``          top level: units, reset synchronizers, tie-offs of scan
   ``liq_link_rx``            I0 register, header framing, buffer write, credit return
   ``liq_rx_buffer``          four two-port slices, class regions, I2 read arbiter
   ``liq_range_table``        ranges, staging commit, delayed partition and enable copy
   ``liq_range_filter``       compare and select, one instance per pipeline
   ``liq_req_tracker``        request tracker: state flops, banks, write buffers
   ``liq_snoop_tracker``      snoop tracker: the same scheme
   ``liq_quarantine_seq``     fence register, walk, error-response queue, ``ras_done``
   ``liq_mesh_tx``            inbound output queues, RSP-slot arbiter, output registers
   ``liq_mesh_rx``            class queues, ready, O0 issue arbiter with reservations
   ``liq_link_tx``            error-completion queue, credit counters, O4 and O5
   ``liq_reg_port``           handshake front end and the crossing to ``clk``
   ``liq_regs``               control, status and counters, range staging
   wrappers                   ``liq_sram_1p_256x64``, ``liq_sram_1p_128x64``,
                              ``liq_sram_2p_128x64``, ``liq_clock_gate``, ``liq_sync``,
                              ``liq_reset_sync``
   =========================  ==========================================================

6.2 Tracker ports
-----------------

Both trackers have the ports below, with ``T`` = 12 tag bits, ``B`` banks
(4 or 2) and 64-bit entries in the layout of section 2.1. All signals are
in the ``clk`` domain; ``rst`` is the synchronized, active-high core reset.

.. table:: Tracker ports

   =========================  ====  ========================================================
   Port                       Dir   Meaning
   =========================  ====  ========================================================
   ``reserve_ready``          out   a reservation may be taken this cycle
   ``reserve``                in    O0 takes one reservation (only with ``reserve_ready``)
   ``alloc_valid``            in    O3 allocates for the oldest reservation
   ``alloc_unsent``           in    the header is blocked; the entry is marked unsent
   ``alloc_entry[63:0]``      in    entry to post
   ``alloc_tag[11:0]``        out   the tag, valid in the cycle after ``alloc_valid``
   ``lookup_valid``           in    I3: an RSP header for this tracker
   ``lookup_tag[11:0]``       in    I3: its transaction ID
   ``lookup_hit``             out   I5: forward the response
   ``lookup_entry[19:0]``     out   I5: transaction ID and requester, valid with ``lookup_hit``
   ``count_stale``            out   I5: one stale response dropped
   ``count_late``             out   I5: one late response dropped
   ``walk_valid``             in    cycle before a walk slot: read ``walk_row`` in the slot
   ``walk_row``               in    row, 8 bits (request) or 7 bits (snoop)
   ``walk_mask[15:0]``        in    walk slot: partitions served
   ``walk_found[B-1:0]``      out   walk slot: entries freed by the walk
   ``walk_unsent[B-1:0]``     out   walk slot: which of them were unsent
   ``walk_entry[64B-1:0]``    out   walk slot: their entries
   ``unsent_any``             out   an unsent entry exists
   ``owed_clear``             in    clear every owed mark
   =========================  ====  ========================================================

A lookup's result is registered in the tracker at the end of its commit
cycle. A walk's result is combinational in its commit cycle and is
registered by the receiver.

6.3 Sequencer ports
-------------------

.. table:: Sequencer ports

   ===========================  ====  ======================================================
   Port                         Dir   Meaning
   ===========================  ====  ======================================================
   ``ras_fence[15:0]``          in    from the port
   ``ras_done[15:0]``           out   to the port, from flops
   ``fenced[15:0]``             out   fence register, read by the checks at I3 and O3
   ``walk_slot_ahead``          out   the cycle after next is a walk slot
   ``walk_valid``               out   to both trackers: a walk slot follows
   ``walk_row[7:0]``            out   to both trackers (snoop row is the low 7 bits)
   ``walk_mask[15:0]``          out   to both trackers
   ``req_walk_*``               in    from the request tracker
   ``snp_walk_*``               in    from the snoop tracker
   ``*_unsent_any``             in    from the trackers
   ``node_id[7:0]``             in    ``CONFIG.NODE_ID``
   ``err_valid``                out   an error response is at the queue head
   ``err_flit[255:0]``          out   the error response header
   ``err_taken``                in    the mesh transmit arbiter took it
   ===========================  ====  ======================================================

6.4 Range filter ports
----------------------

``liq_range_filter`` compares in the cycle of ``in_valid`` and selects in
the next cycle. Its outputs ``out_valid``, ``out_hit`` and
``out_partition[3:0]`` are combinational in that second cycle. It reads
base and limit from the range table in the compare cycle and partition and
enable from the delayed copy in the select cycle.

6.5 Register access
-------------------

``liq_reg_port`` gives ``liq_regs`` one access at a time as a one-cycle
pulse ``access_valid`` with ``access_we``, ``access_addr[15:0]`` and
``access_wdata[31:0]``. ``liq_regs`` returns ``access_rdata[31:0]``
combinationally in the same cycle.

7. Memories
===========

The ten macros are the kit's fake SRAMs. They have typical-only timing
(0.218 ns from clock to output, 0.05 ns setup and hold), so every figure
that depends on them is an estimate, and sign-off derates them by 10%.
Their simulation models are the project's own, written from the pins of
their LEF views.

.. table:: Macros

   =======================  ============================  =====  =============  ========
   Use                      Macro                         Count  Size (um)      IR power
   =======================  ============================  =====  =============  ========
   request tracker banks    ``fakeram_256x64``            4      16.72 x 42.0   2.0 mW
   snoop tracker banks      ``fakeram7_128x64``           2      16.72 x 21.6   1.2 mW
   receive buffer slices    ``fakeregfile_128x64``        4      8.36 x 33.6    1.5 mW
   =======================  ============================  =====  =============  ========

A read returns data in the cycle after the access; the output is undefined
in a cycle after no read. The receive buffer keeps bits 64k+63 to 64k of
every flit in slice k, with the write mask tied high. It is written at the
end of I1 and read at the end of I2, so a flit is never read at the edge
that writes it.

8. Floorplan
============

The outline is a rectangle of 1.6:1 with its long axis east-west, fixed
at 53% starting utilization: synthesized standard cells with their scan
flops, taps and end cells, and the macros, over the core, measured on the
frozen netlist. Synthesis buffers every wide fanout for its own delay
estimate. Those buffers are taken out at the floorplan, and placement
repair buffers the nets that need it from their real lengths, so the
starting area is measured after they are gone. The clock trees, repair
and hold buffers then raise the placed and routed utilization above 53%.

The frozen netlist (``RANGES`` = 16, with the register-port, error-head,
O0 and snoop-bank repairs) measures 144,955 standard cells with their scan
flops in 24,490 um2 at the floorplan, the ten SRAMs in 4,655 um2 and about
205 um2 of taps and end cells, about 29,350 um2 in all. At 53% that needs a
core of about 55,380 um2. On the site (0.054 um) and row (0.270 um) grid
within 1% of 1.6:1 the core is 298.512 x 185.760 um (1.607:1, 5,528 sites by 688 rows, 55,452
um2, 52.9%). The die margin is 1.296 um east and west and 2.16 um north
and south, so that the core's corner lies on the sites, the rows and the
M2 to M5 tracks, and the SRAMs at the core's edges stand on it. The die is
301.104 x 190.080 um, 57,234 um2, under the limit of 57,300 um2. With
1.728 um east and west the widest core under the limit is 297.648 um,
which would start at 53.08%, and with 2.16 um on all four sides no core on
the grid within 1% of 1.6:1 and at most 53% gives a die under the limit.
The figures are written into the flow as fixed settings, and the floorplan
check holds the starting utilization and the die area to them.

The freeze at commit ``4863b50`` measured 144,502 standard cells in 24,396
um2 at the floorplan, and its outline was 297.216 x 185.760 um of core with
a die of 300.672 x 190.080 um (57,152 um2).

The earlier freeze (RTL of commit ``b6e407d``) measured 143,412 standard
cells in 24,311 um2 at the floorplan, and its outline was 296.784 x
185.490 um of core with a die of 57,153 um2.

Run 11's outline, sized for 53% after 10% growth of the cell area, was
308.934 x 193.050 um of core (48.8% starting). The freeze at commit
``6776988`` measured 24,209 um2 of cells with the synthesis buffers in
place, 23,309 um2 without them.

.. table:: Regions

   =================================  ===================================================
   Region                             Contents
   =================================  ===================================================
   west strip, 12 um                  link input and output registers, credit logic;
                                      ``link_rx`` pins in the north half below the
                                      receive buffer, ``link_tx`` in the south half
   north-west, at the north edge      receive buffer, two face-to-face pairs of slices
   centre, north and south edges      request tracker, two banks at each edge, each pair
                                      face to face; sequencer between them
   centre band                        range table and both filters
   north-east, at the north edge      snoop tracker pair, each SRAM on a feed column,
                                      at least 40 um west of the east strip
   east strip, 12 um                  mesh output registers with their output muxes;
                                      ``mesh_tx`` pins in the north half, ``mesh_rx``
                                      in the south half; the mesh queues beside it
   south edge, outside the trackers   RAS, register port, clocks, resets and scan pins
   =================================  ===================================================

The inbound pipeline runs west to east in the northern half and the
outbound pipeline east to west in the southern half, so the two 256-bit
buses never cross. Macros sit flush with the core edge, with pin channels
of at least 10 um between facing pairs and room for the hold cells that
the macros' inputs need.

Pins are on M4 and M6 on the west (520 pins) and east (781 pins) edges, and
on M5 and M7 on the south edge (152 pins), at least 0.29 um apart on each
layer, so that each interface spreads over its half of the edge; the
``link_rx`` pins stay 4 um below the receive buffer's SRAMs, since only M6
crosses those SRAMs east to west. During global placement the 30 um west
of the east strip is held to 70% of its sites, because the mesh queues
otherwise pack beside the strip above 85% and leave no room for the clock
tree's buffers.

The placer's routability mode inflates cells where its estimate is
congested. At this utilization it has no free area to give them and
raises its target density instead, and left to itself it packed clusters
near 0.88 beside areas near 0.4. Its density is held to 0.72, which
placed the netlist with 9% less wire (run 25). The request tracker's
banks are not tied to their SRAMs: in run 25 the placer put bank 0's
logic in the south-west corner and bank 2's in the south-east, while
their SRAMs stand at the north and south edges of the centre.

9. Power, routing and clocks
============================

Signals route on M2 to M7. Standard-cell rails are on M1 and M2. Straps run
on M5, M6 and M7; M6 straps use at most 15% of M6 tracks and M7 straps at
most 25% of M7 tracks. The macros' M4 supply pins are joined by M5 straps.
Each supply enters at feed points on M7 at a 30 um pitch, which sign-off
receives as power sources. Static IR drop must stay within 3% on VDD and
VSS. No shape lies on M8, M9, V7 or V8. The reduced technology is built by
a script from the installed kit.

``clk`` enters at the south edge and is balanced to the west and east
strips, where the port registers must lie within 30 ps of the mean
arrival. Macro clock pins are tapped early enough to meet the 50 ps macro
hold with few delay cells. Flops and clock buffers are LVT. SLVT is held
to 28% of cells.

The SRAM clock pins are taken off ``clk`` before the tree is built, so
that the tree builder balances registers and clock gates only. Each SRAM
then gets two clock buffers of its own, one beside its pins and one beside
the driver of the ungated tree net that feeds it. The feed starts two
levels above the nearest leaf buffer and climbs the tree, one buffer at a
time, until the SRAM is clocked no later than the registers' mean arrival.
Clocking it earlier would ease its 50 ps input hold and give its read data
time, but its own input paths have little setup slack to give. Clock wires
are estimated on M5.

The tree builder balances the registers behind each clock gate closely
but clocks the gates themselves over a wide range. After the tree, each
early branch (the registers behind one clock gate, or behind one leaf
buffer of the ungated tree) gets buffers ahead of its gate or leaf buffer
until its mean arrival reaches that of 95% of the registers.

An input's minimum delay is 0 from a reference at the registers' mean
arrival, so the registers behind the input ports need hold delay of their
own: up to 99 ps at SS and 69 ps at FF on run 23's tree before repair.
Before hold repair, each such data pin gets HB4xp67 delay cells beside its
register, as many as the worse corner fully needs, and hold repair tops up
the rest; one HB4xp67 gives about as much hold delay as two or three BUFx2
in 40% more area than one, and fewer cells stay beside their register
through legalization.

10. Budgets
===========

The budgets below are at SS, 0.63 V, 100 C, with 28 ps of setup
uncertainty.

.. table:: Timing budgets

   ========================================  ==============================================
   Path                                      Budget inside the unit
   ========================================  ==============================================
   link input to I0 register                 941 - 612 - 28 = 301 ps
   O5 register to link output                301 ps
   mesh ready input to output queue          941 - 380 - 28 = 533 ps
   tracker read at I4                        218 ps x 1.10 = 240 ps access, 673 ps left
   RAS input or output                       443 ps
   ========================================  ==============================================

11. Area estimate
=================

The flop list below follows from sections 1 to 3 for ``RANGES`` = 32.

.. table:: Flop estimate

   ==========================================  ========
   Group                                       Flops
   ==========================================  ========
   request tracker state (1,024 x 8)           8,192
   snoop tracker state (256 x 22)              5,632
   tracker write buffers (6 x 4 x 72)          1,728
   mesh transmit queues (3 x 5 x 256)          3,840
   mesh receive queues (3 x 6 x 256)           4,608
   inbound pipeline registers (I0 to I6)       2,100
   outbound pipeline registers (O1 to O5)      1,400
   range table with copy (32 x 78 + 32 x 5)    2,656
   range filter hit vectors (2 x 32)           64
   sequencer, queues, registers, counters      1,200
   total                                       about 31,400
   ==========================================  ========

The owed masks (section 2.1) and the second mesh transmit bus add about
9,000 flops to the first plan, which counted about 12,000.

The first synthesis at ``RANGES`` = 32 gave 32,399 flops, close to the
list, and 170,427 cells in 27,414 um2 with the macros. The trackers take
about 100,000 of the cells, because every state bit has a two-source
write and the state is read by the access and by the allocation.
``RANGES`` is therefore set to 16, the smallest value allowed, which gave
146,630 cells (about 32,000 flops) at trial synthesis. The RTL frozen at
commit ``4863b50`` gives 156,545 cells in 27,247 um2 at synthesis, with
the macros and the fanout buffers of synthesis (section 8 gives the area
at the floorplan).

The planned size is about 150,000 cells at synthesis, not the first
estimate of 50,000. The per-entry tracker state, the owed masks and the
second mesh transmit bus make the difference. The size check of sign-off
allows 300,000 cells, twice the planned size, for the spread that
synthesis settings alone give, so the size is held by the flop list above
and by the cell, flop and area figures that each synthesis run records.
The design is neither padded nor cut to reach a size.
