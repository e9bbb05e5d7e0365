==========================================
Naseberry-LIQ design review
==========================================

The architecture was reviewed before design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. A second reading of the plan added cases R9 to R12, and
writing the specification added R13 to R16. The table gives each failing
case, its severity, the fix now in the specification (or the reason for
none) and the test or run that covers it. Run names are those of the
testbench (``test=NAME``) and of the protocol models.

1. Findings
===========

.. table:: Review findings

   ====  ========  ===============================================  ================================================  ==================================
   No.   Severity  Failing case                                     Fix                                               Covered by
   ====  ========  ===============================================  ================================================  ==================================
   R1    high      Single-port tracker banks are oversubscribed:    Allocation posts its entry into a per-bank        ``liq_bank_pipeline`` model;
                   a REQ reaches O3 in a walk cycle, or while the   write buffer, drained in the bank's free cycles;  ``test=banks``
                   only bank with free entries serves a lookup.     lookups and the walk compare against it. O0
                   The entry is lost or O3 stalls.                  reserves a bank with buffer room. Walk slots are
                                                                    announced two cycles ahead (specification 2.2).
   R2    high      Blocked headers have no room for their           The receive-buffer read reserves a slot toward    ``test=blocked``
                   responses while the mesh RSP ready or the link   ``link_tx`` for each REQ or SNP header. A header
                   RSP credits are withheld, and a blocked flit's   blocked at O3 returns the link credits of all
                   link credit was never given back.                its flits. Outbound responses come from the walk
                                                                    (R10), so O0 needs no response slot.
   R3    high      Held entries: a fence held during recovery       An entry is freed when the walk answers it. A     ``liq_messages`` model;
                   keeps every entry busy and stops the other 15    per-entry generation advances at every free; a    ``test=fences``
                   partitions; a late response then matched a       response of another generation is dropped and
                   reused tag.                                      counted. Owed marks (R9) close the residue.
   R4    high      Link data flits carry no class, so interleaved   A message's flits are contiguous on the link;     ``test=framing``
                   messages cannot be told apart.                   the receiver counts data flits from the header;
                                                                    a message starts only with credits and all its
                                                                    flits queued.
   R5    medium    A range commit tears between compare and         The select reads partition and enable from a      ``test=ranges``
                   select, so a header takes the new partition of   copy that follows base and limit one cycle later.
                   an old range.
   R6    high      A second fence misses 2,400 cycles when the      One circular walk serves a mask; a late fence     ``test=fences``,
                   walks run one after the other.                   joins at the current row. The bound covers all    ``test=quarantine``
                                                                    fenced partitions' entries.
   R7    medium    The cell-area estimate was below the plan's      Estimate from a flop list (specification 11);     first synthesis run record
                   own flop area.                                   outline fixed at RTL freeze from measured area.
   R8    low       The south edge has 152 pins, not 154.            Figure corrected.                                 floorplan check in CI
   R9    high      A late response of a fenced partition, after     The walk marks the freed generation owed; an      ``liq_messages`` model (owed marks
                   the walk freed its entry and four reuses brought allocation skips owed generations until the      off fails); ``test=fences``
                   the generation round, completes a healthy        late response or ``OWED_CLEAR`` clears the mark.
                   request with wrong data.
   R10   high      Blocked REQs of a fenced partition fill the      A blocked outbound header keeps its tracker       ``test=blocked``
                   blocked-completion queue, which the walk's       entry, marked unsent, and the walk answers it.
                   priority starves, so every healthy REQ and SNP   Healthy headers reserve no response slot.
                   waits about 1,800 cycles at O0.
   R11   high      REQ, SNP and RSP share ``mesh_tx_flit``, so no   A second transmit bus, ``mesh_tx_rsp_flit``,      ``test=mesh_share``,
                   arbitration meets the 2,400-cycle bound, keeps   carries the RSP class (``mesh_tx_valid[2]``);     ``test=quarantine``
                   half the RSP slots healthy and keeps REQ and     REQ and SNP share ``mesh_tx_flit``. The east edge
                   SNP flowing.                                     grows from 524 to 780 pins.
   R12   medium    A core reset in mid-traffic leaves the           A core reset is a link restart: the adapter and   ``test=resets``
                   adapter's credits and the peer's responses in    the peer reset over the same interval and discard
                   flight, which overflow a region or match a       flits, credits, framing and trackers (interface
                   reused tag.                                      specification 1.2).
   R13   medium    The fake SRAMs' output after a cycle without a   The design uses read data only in the cycle       every bench run on the project's
                   read is undefined; logic that relies on a held   after its read; the project's models drive X in   own macro models; gate-level runs
                   output works in one model and not in another.    other cycles.
   R14   medium    A reset of one side of the register port in      The front end raises its request level only       ``test=resets``
                   mid-handshake leaves the other side's level      while the returning acknowledge level is low.
                   high, and the next access is lost or doubled.
   R15   low       A core reset between a write and its             Every register write is idempotent; the write is  ``test=resets``
                   acknowledge repeats the write.                   performed again after the reset, by
                                                                    specification.
   R16   medium    Owed masks and the second bus raise the flop     ``RANGES`` is set from the first synthesis; the   first synthesis run record
                   count from about 12,000 to about 31,000, so the  outline follows the measured area at RTL freeze.
                   first outline would be over-full.
   ====  ========  ===============================================  ================================================  ==================================

2. Checked with no fault found
==============================

The seven-cycle inbound latency and the two-cycle range decision, the port
budgets after setup, clock-to-output, skew and OCV, the tracker read at I4
(about 420 ps), the range compare fan-out (about 500 ps), the north-edge
macro fit, the pin counts per edge, FF hold at the macro inputs with macro
clocks tapped early, IR drop near 2% at a 30 um feed pitch, each reset
alone and both together, a response racing the walk for one entry, and
scan shift against functional mode.
