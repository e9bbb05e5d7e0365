==========================================
Naseberry-LIQ design review
==========================================

The architecture was reviewed before design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. A second reading of the plan added cases R9 to R12, and
writing the specification added R13 to R16, and the protocol models and
the first bench runs added R17 to R19. A review of the changes after RTL
freeze (error responses between flits, the outline and the cell estimate)
added R20 to R24, and the closure runs added R25. The table gives each
failing case, its severity, the fix now in the specification (or the
reason for none) and the test or run that covers it. Run names are those
of the testbench (``test=NAME``) and of the protocol models.

1. Findings
===========

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Single-port tracker banks are oversubscribed: a REQ reaches O3 in a walk cycle, or while the only bank with free entries serves a lookup. The entry is lost or O3 stalls.
     - Allocation posts its entry into a per-bank write buffer, drained in the bank's free cycles; lookups and the walk compare against it. O0 reserves a bank with buffer room. Walk slots are announced two cycles ahead (specification 2.2).
     - ``liq_bank_pipeline`` model; ``test=banks``
   * - R2
     - high
     - Blocked headers have no room for their responses while the mesh RSP ready or the link RSP credits are withheld, and a blocked flit's link credit was never given back.
     - The receive-buffer read reserves a slot toward ``link_tx`` for each REQ or SNP header. A header blocked at O3 returns the link credits of all its flits. Outbound responses come from the walk (R10), so O0 needs no response slot.
     - ``test=blocked``
   * - R3
     - high
     - Held entries: a fence held during recovery keeps every entry busy and stops the other 15 partitions; a late response then matched a reused tag.
     - An entry is freed when the walk answers it. A per-entry generation advances at every free; a response of another generation is dropped and counted. Owed marks (R9) close the residue.
     - ``liq_messages`` model; ``test=fences``
   * - R4
     - high
     - Link data flits carry no class, so interleaved messages cannot be told apart.
     - A message's flits are contiguous on the link; the receiver counts data flits from the header; a message starts only with credits and all its flits queued.
     - ``test=framing``
   * - R5
     - medium
     - A range commit tears between compare and select, so a header takes the new partition of an old range.
     - The select reads partition and enable from a copy that follows base and limit one cycle later.
     - ``test=ranges``
   * - R6
     - high
     - A second fence misses 2,400 cycles when the walks run one after the other.
     - One circular walk serves a mask; a late fence joins at the current row. The bound covers all fenced partitions' entries.
     - ``test=fences``, ``test=quarantine``
   * - R7
     - medium
     - The cell-area estimate was below the plan's own flop area.
     - Estimate from a flop list (specification 11); outline fixed at RTL freeze from measured area.
     - first synthesis run record
   * - R8
     - low
     - The south edge has 152 pins, not 154.
     - Figure corrected.
     - floorplan check in CI
   * - R9
     - high
     - A late response of a fenced partition, after the walk freed its entry and four reuses brought the generation round, completes a healthy request with wrong data.
     - The walk marks the freed generation owed; an allocation skips owed generations until the      o late response or ``OWED_CLEAR`` clears the mark.
     - ``liq_messages`` model (owed marks ff fails); ``test=fences``
   * - R10
     - high
     - Blocked REQs of a fenced partition fill the blocked-completion queue, which the walk's priority starves, so every healthy REQ and SNP waits about 1,800 cycles at O0.
     - A blocked outbound header keeps its tracker entry, marked unsent, and the walk answers it. Healthy headers reserve no response slot.
     - ``test=blocked``
   * - R11
     - high
     - REQ, SNP and RSP share ``mesh_tx_flit``, so no arbitration meets the 2,400-cycle bound, keeps half the RSP slots healthy and keeps REQ and SNP flowing.
     - A second transmit bus, ``mesh_tx_rsp_flit``, carries the RSP class (``mesh_tx_valid[2]``); REQ and SNP share ``mesh_tx_flit``. The east edge grows from 524 to 780 pins.
     - ``test=mesh_share``, ``test=quarantine``
   * - R12
     - medium
     - A core reset in mid-traffic leaves the adapter's credits and the peer's responses in flight, which overflow a region or match a reused tag.
     - A core reset is a link restart: the adapter and the peer reset over the same interval and discard flits, credits, framing and trackers (interface specification 1.2).
     - ``test=resets``
   * - R13
     - medium
     - The fake SRAMs' output after a cycle without a read is undefined; logic that relies on a held output works in one model and not in another.
     - The design uses read data only in the cycle after its read; the project's models drive X in other cycles.
     - every bench run on the project's own macro models; gate-level runs
   * - R14
     - medium
     - A reset of one side of the register port in mid-handshake leaves the other side's level high, and the next access is lost or doubled.
     - The front end raises its request level only while the returning acknowledge level is low.
     - ``test=resets``
   * - R15
     - low
     - A core reset between a write and its acknowledge repeats the write.
     - Every register write is idempotent; the write is performed again after the reset, by specification. The front end sees the core reset through its own synchronizer and keeps an open access's request raised until the core has performed it again.
     - ``test=resets``
   * - R16
     - medium
     - Owed masks and the second bus raise the flop count from about 12,000 to about 31,000, so the first outline would be over-full.
     - ``RANGES`` is set from the first synthesis, and the planned size is corrected to about 150,000 cells at synthesis (design specification, section 11). The outline is fixed from the frozen netlist's measured area.
     - first synthesis run record
   * - R17
     - medium
     - An error response may not split a healthy message, so while healthy RSPs with two data flits wait back to back, errors get one slot in four and a full walk needs about 4,100 cycles against 2,400.
     - An error response takes any RSP slot whose previous slot carried no error, also between two flits of a healthy message, so errors and healthy flits alternate flit by flit. ``mesh_tx_rsp_head`` marks every header flit on ``mesh_tx_rsp_flit`` (specification 3.4 and 8.3).
     - ``test=quarantine``, both cases in one run: healthy responses with two data flits (``quarantine_cycles``, ``healthy_response_pct``) and header-only ones (``quarantine_header_only_cycles``, ``healthy_response_header_only_pct``)
   * - R18
     - high
     - ``ras_done`` taken from the sequencer's queue rises while the last error response still waits in the mesh queue with the RSP ready low.
     - A response leaves the queue only when it transfers at the port (``err_taken``).
     - ``liq_messages`` model (``DONE_AT_PORT`` off fails); ``test=blocked``
   * - R19
     - medium
     - Two REQ headers reserve the one free entry of a bank because its write buffer still has room; the second finds no entry at O3.
     - Reservations are netted against free entries and write-buffer room alike.
     - ``liq_bank_pipeline`` model (``RESERVE_ENTRIES`` off fails); ``test=banks``
   * - R20
     - high
     - Blocked headers stretch the walk. With 1,024 sent entries of partition 3 and one blocked SNP of partition 3 every two cycles, each walk step answers four request entries and two unsent snoop entries, so the circle takes about 3,080 cycles, and freed snoop entries are taken again and visited twice.
     - The circle's responses come first within the error share, and answers to unsent entries take the error slots that it leaves. Each snoop row is visited once per circle. The specification states what a class does while its tracker fills with unsent entries (8.3).
     - ``test=quarantine``, with blocked REQ and SNP headers of the fenced partition arriving at the highest rate that keeps healthy responses waiting (three headers in four with two-data-flit responses, one in two with header-only ones); the 2,400-cycle bound and the 50% share fail the run
   * - R21
     - medium
     - An inserted error header meets a mesh stop that holds ``mesh_tx_ready[2]`` low until the open message ends, so the RSP class stops and ``ras_done`` never rises.
     - ``mesh_tx_ready[2]`` must not depend on the flit offered or on ``mesh_tx_rsp_head``. An error offered and not taken may be withdrawn for the open message's next data flit.
     - ``test=framing``, ``test=random`` and ``test=mesh_share``: ``mesh_tx_ready[2]`` drawn at random and held up to 20 cycles, independent of the flit; the bench fails any offered RSP flit that leaves the port untransferred, except an inserted error header after 16 cycles
   * - R22
     - medium
     - The cell setting of 300,000 lets the size check pass up to 450,000 synthesized cells, nine times the first estimate.
     - No change to the setting, which is twice the measured planned size. The size is held by the flop list and by each synthesis record (design specification, section 11).
     - each synthesis run record (cells, flops and area)
   * - R23
     - low
     - With the flow's own tap share and no growth factor the die comes out at 57,142 um2; with the measured taps at 56,969 um2, less than one row under a limit of 57,000 um2.
     - The core is computed once from the frozen netlist's measured areas and written into the flow as fixed figures; the die limit is 57,300 um2.
     - floorplan check, with its negative cases
   * - R24
     - low
     - The plan still showed one mesh transmit bus and 524 east pins, and a second quarantine run would make 13 bench runs against 12.
     - The plan shows 781 east pins. Both quarantine cases are measured in one run under figure names of their own.
     - floorplan pin check; the bench's run count
   * - R25
     - medium
     - Each tracker bank reads its rows' busy, unsent, generation and owed state through flat 256-row OR reductions of the one-hot row vector. Synthesis merges them across the whole bank, so the read logic spans the bank's area, and global routing overflowed in banks 0 and 3 (run 27: 413 of 432 overflowing gcells, 3,654 of 4,370 nets there inside those banks).
     - The state is read by ORs within each 16-row group, kept as nets, and then across the groups (design specification, section 2.4). Run 28 placed it without overflow at the global-route probe, with a third less wire.
     - ``formal/equiv.sh``, full-size equivalence with the flat reads of commit ``b6e407d``, and its broken copy; the bench and coverage unchanged

2. Checked with no fault found
==============================

The review of the plan worked these cases and found no fault: the
seven-cycle inbound latency and the two-cycle range decision, the port
budgets after setup, clock-to-output, skew and OCV, the tracker read at I4
(about 420 ps), the range compare fan-out (about 500 ps), the north-edge
macro fit, the pin counts per edge, FF hold at the macro inputs with macro
clocks tapped early, IR drop near 2% at a 30 um feed pitch, each reset
alone and both together, a response racing the walk for one entry, and
scan shift against functional mode.
