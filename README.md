# Naseberry-LIQ

Naseberry-LIQ is the coherent-link isolation and quarantine unit of a
partitioned server processor. One unit sits on each coherent die-to-die
link, between the link adapter (west) and the mesh stop (east). It carries
one 256-bit flit per cycle in each direction at 1.0625 GHz, filters every
request and snoop header against a range table, tracks the requests and
snoops that the local side sends across the link (1,024 and 256 entries in
six SRAM macros), and fences any of 16 hardware partitions while the other
15 keep flowing. The block is `naseberry_liq`, one flat level on ASAP7
reduced to seven metal layers.

![Routed layout, run 29](runs/run29_final.png)

**Status: not signed off.** RTL freeze is declared again at commit
`4863b50` (`RANGES` = 16): the request and snoop trackers read their rows'
state by 16-row groups, each kept as a net (design review R25), after runs
16 to 27 on the earlier freeze (`b6e407d`) never reached a global route
without overflow. Its earlier changes stand: error responses between the
flits of a healthy RSP message with the output `mesh_tx_rsp_head` (design
review R17, R20, R21), and the tracker's free-entry search in two
registered stages. The bench, coverage and mutants pass on that RTL, and
the tracker is proved equal to the earlier freeze's. The outline is sized
again at 53% starting utilization from that netlist. Run 29 takes it
through the closure flow: global routing with no overflow, -16.3 ps of
setup and +2.4 ps of hold after its repair (`func`, SS), and detailed
routing clean after eight passes in 55 minutes. The ECO stage's own
routing stopped on DRT-1231 at an unchanged flop's pin, so the database
was finished without it. Sign-off's groups on that database (run 29,
sign-off) meet setup at every corner (+19.3 ps at SS), IR drop (1.50% and
1.54%), power, routing, DRC, LVS and the logic checks, and miss hold by up
to 14.1 ps on one scan input, slew on 13 to 28 pins by up to 28 ps, the
port-register spread at SS by 2.8 ps, and crossings on the scan stitching
of one synchronizer, whose fix is in the flow but not yet through a run.
The last whole sign-off is run 11's, on the RTL of commit `6776988` (`make
signoff` at commit `505f0a7`); its figures stand where no newer run has
measured. See "Open".

## Targets and results

Each row names the run and commit that made its figure. "Run 29" is the
RTL of commit `4863b50` through the flow of commit `beb3b16` to detailed
routing, finished by that of commit `5e2920a` without the ECO stage
(`make gds ECO_STAGE=0`); "run 29, sign-off" is `signoff run --only` on
its final database in five groups (timing; layout; logic; DRC and LVS;
routing), which leave out the checks that need a whole run (`record`,
`rebuilt`, `goals`, `faults`). "RTL
at 4863b50" is `signoff run --only lock,design,bench,coverage,mutants` on
that RTL with the bench of commit `7032153`. "Run 11" is the last whole
sign-off, on the RTL of commit `6776988`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Inbound throughput | >= 272 Gb/s | 272.05 Gb/s | RTL at 4863b50, bench `test=workload` |
| Outbound throughput | >= 272 Gb/s | 272.05 Gb/s | RTL at 4863b50, bench `test=workload` |
| Link to mesh latency, uncontended | <= 7 cycles | 7 | RTL at 4863b50, bench `test=latency` |
| Quarantine of 1,024 busy entries, healthy responses with two data flits | <= 2,400 cycles | 2,058 | RTL at 4863b50, bench `test=quarantine` |
| Healthy share of RSP slots during that quarantine | >= 50% | 50.2% | RTL at 4863b50, bench `test=quarantine` |
| The same with header-only healthy responses | <= 2,400 cycles, >= 50% | 2,058 cycles, 50.2% | RTL at 4863b50, bench `test=quarantine` |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% of lines and branches; 29 of 30 and 20 of 20 | RTL at 4863b50 |
| Outline | 53% starting, 1.6:1, die <= 57,300 um2 | core 297.216 x 185.760 um, 52.99% starting; die 300.672 x 190.080 um, 57,152 um2 | run 29 (`make check-floorplan`) |
| Cells | about 150,000 planned, 300,000 for the size check | 156,545 at synthesis (27,247 um2 with the SRAMs); 144,502 at the floorplan (synthesis buffers out), 24,396 um2 | run 29 |
| Core clock at SS 0.63 V 100 C, OCV | 941 ps | met: +19.3 ps in `func` at SS (a `link_rx` input), +110.3 and +155.1 ps at TT and FF; outputs +102.7 ps at SS; `shift` met | run 29, sign-off |
| Static IR drop | <= 3% | 1.50% VDD, 1.54% VSS at 90.3 mW; the flow's own analysis read 2.08% and 1.95% | run 29, sign-off; run 29 (`make gds`) |
| Hold at SS, TT and FF | >= 0 | not met: -14.1 / -8.7 / -12.4 ps at SS / TT / FF in both modes, `scan_in[3]` into the first SI of chain 3 (2, 1 and 26 endpoints); 4,421 hold buffers and 729 delay cells at the tree stage, 285 at global routing | run 29, sign-off |
| Slew, capacitance | Liberty | not met: 13 / 18 / 28 pins over 320 ps at SS / TT / FF, worst 347.7 ps; no capacitance pin over | run 29, sign-off |
| Port registers within 47.05 ps of the mean (sign-off), 30 ps (project) | 47.05 ps, 30 ps | not met at SS: 49.9 ps (`link_tx.credit_in[0]`, 2 of 6,280 over 47.05 ps); 31.7 ps at TT, 20.9 ps at FF; mean insertion 470.6 / 351.4 / 283.8 ps at SS / TT / FF | run 29, sign-off |
| Clock-pin slew at typical | <= 60 ps | 54.8 ps worst (`mesh_rx.out_flit[125]`), none over 60 ps | run 29, sign-off |
| Power at the workload | | 90.3 mW at TT (SRAMs 58.2 mW, as stated in the power settings) | run 29, sign-off |
| DRC, LVS | clean | pass (DRC on 124 of 620 windows drawn by the tool; LVS by tracing metal to pins); routing: no open, short or rule violation on 172,369 nets; detailed router: 0 violations after eight passes | run 29, sign-off |
| Scan chains | 16, reg_clk alone | 16 chains shift through the routed netlist, 4,792 cycles; sign-off's crossings check fails on chain 15's end (see Open) | run 29 (`make scan-shift`), run 29, sign-off |
| GDS layers | M1 to M7 only | no shape on M8, M9, V7 or V8 | run 29 (`make check-gds`) |

## Test command

    make ci

`make ci` runs, side by side, the sign-off tool on the sources (`signoff
run signoff/naseberry_liq.toml --only
lock,design,bench,coverage,mutants`), the four-state reset check
(`scripts/xcheck.sh`, with its negative case), and the flow through global
placement with its checks (constraints that match nothing, unconstrained
endpoints, macros, supplies, pins by edge, the outline's starting
utilization and die area with three negative cases, scan targets, and the
feed points against `signoff/naseberry_liq.power.toml`); then `signoff run
--early` on the placed database. `.ci/run` calls it; a run from a clean
clone with an empty HOME took 15.5 minutes on this machine at commit
`ba62c55` (later commits change documents only).

The whole flow and sign-off is `make signoff` (`make signoff RELEASE=1`
adds the release bars). The hand-off views for die integration are built
by `make handoff` from the results of `make gds`.

## Tools

The project needs the machine's installed tools: `signoff` (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
and the ASAP7 kit. `make model` also needs the Debian package `rumur`,
which it installs when missing.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review, integration datasheet (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model, self-checking bench, macro and clock-gate models, X check |
| `model/` | Murphi models of the tracker protocol and bank pipeline (`make model`) |
| `formal/` | SymbiYosys proof of the tracker's allocation at reduced size, with broken copies (`make formal`); the tracker's equivalence with the earlier freeze (`make formal-equiv`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/`, `Makefile` | reduced-stack set-up, floorplan, pins, power grid, placement, clock, route and ECO scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `abstract/` | LEF and Liberty abstracts for die integration (`make handoff`, then `make abstract`) |
| `runs/` | run table and records |

## Closed

- Specification, interface and review table (R1 to R25). The change after
  RTL freeze (interface specification, sections 3.4, 8.3 and 8.4): an
  error response takes any RSP slot whose previous slot carried no error,
  also between two flits of a healthy message, and `mesh_tx_rsp_head`
  marks every header flit; the circle's responses come first within the
  error share, and each snoop row is visited once per circle.
- Protocol models: both pass; each of six mechanisms, switched off, fails
  as expected (`make model`).
- RTL of every unit at full size, frozen at `4863b50`. The bench's twelve
  runs pass on it, both quarantine cases in one run with figure names of
  their own, with random RSP back-pressure independent of the flit and a
  check that every offered RSP flit stays until it is taken (except an
  inserted error header after 16 cycles). Coverage is 100% of lines and
  branches; 29 of 30 and 20 of 20 mutants are caught.
- The tracker reads its rows' state by 16-row groups, each group's OR kept
  as a net (design review R25, Run 28: the tracker's row-state reads by
  row group). `make formal-equiv` proves the full-size tracker equal,
  register for register, to the flat reads of commit `b6e407d` (49,701
  equivalences), and fails on a copy with one group broken.
- Tracker search in two registered stages, a candidate and a spare per
  bank (design specification, section 2.3). `make formal` proves at
  reduced size that every allocation takes a free row, that a candidate
  is there whenever admission lets O3 allocate, and that a free row waits
  at most two cycles for one; three broken copies fail it.
- Outline fixed at 53% starting utilization of the frozen netlist
  (design specification, section 8) as figures in `flow/config.mk`; the
  floorplan check holds the starting utilization and the die area against
  the locked limit and fails on three bad inputs (CI).
- Wire estimates fitted to run 11's extraction (`flow/wire_rc.tcl`, Run
  13: parasitic correlation): global-route timing of run 11's worst 200
  endpoints moved from 79.9 ps to 2.5 ps mean error against sign-off's
  extraction.
- Clock-tree stage for sign-off's limits (Run 14: clock trees for
  sign-off's limits): clock gates moved to their registers and sized for
  their nets, repeaters on long clock wires, port registers on leaves of
  their own, SRAMs clocked through buffers at the feed and at the pins.
  On run 11's placement it met the 60 ps clock-pin slew, the 47.05 ps
  port spread and hold at SS, TT and FF (estimates at the tree stage).
- Power grid for the drop map (Run 15: power grid for the drop map): a grid
  for each SRAM master, M6 and M7 laid on the feed-point lattice (12.6%
  and 20.4% of their tracks), the lattice spread over the whole core, and
  in run 16 the receive-buffer SRAMs one feed pitch apart under the feed
  columns: 1.87% and 1.90% on run 16's placement (`make ir-drop`).
- ECO stage in three sessions (repair and global reroute, detailed
  routing alone, extracted report), part of `make gds`; its first session
  ran on run 11's routed database in 47 minutes.
- Hand-off (`make handoff`, doc/integration.rst): GDS, database,
  netlists, SPEF of each corner from its own extraction, `func` and
  `shift` SDCs, abstract LEF with pin access and supply pins, timing
  models at SS, TT and FF each written alone, and the reduced-stack kit;
  `make handoff-check` and its negative case. Built and checked on run
  11's results.
- Repeatable flow runs: placements from the same inputs parted in the
  placer's timing-driven pass, on 1 thread as on 4, whenever address
  randomization was on (run 23's first placement: -239.2 ps and TNS -600
  ns against run 20's -164.1 ps and -17.3 ns). The Makefile runs every
  OpenROAD step without address randomization (`setarch -R`): two
  placements on 4 threads then wrote the same cells, masters and places
  (Run 25: repeatable placement, and padding trials).
- Global and detailed routing are stages of their own (`make grt`, `make
  route`), so a detailed routing that is stopped keeps its global route.
- The project's own checks, each with a negative case: `make xcheck`,
  `make scan-shift`, `make check-layout`, `make check-gds`, `make
  check-floorplan`, `make handoff-check`.
- Run 29: the first routed database on the frozen RTL, clean in detailed
  routing (eight passes, 55 minutes on 12 threads), through global routing
  without overflow on the outline at 53%. Sign-off's groups pass on it for
  setup at every corner, IR drop, power, placement, macros, grid, routing,
  LVS, DRC on its sampled windows, parasitics, corners, size, structure,
  equivalence, the RTL match and gate simulation (run 29, sign-off; Run
  29: the RTL frozen at 4863b50 on its own outline).
- The scan stitching puts each synchronizer's first stage just before its
  second stage (`flow/chains.tcl`), and the scan shift simulation models
  every clock-gate size that the tree stage uses; on run 29's netlist it
  shifts all 16 chains (4,792 cycles).
- A whole `make signoff` on run 11 (RTL `6776988`, commit `505f0a7`):
  23 checks pass, among them gate simulation, equivalence, structure,
  crossings, DRC on the sampled windows, LVS, corners, routing and goals.

## Open

- Run 29 is the first run on the RTL frozen at `4863b50` and the first
  routed one since run 11 (Run 29: the RTL frozen at 4863b50 on its own
  outline). Global routing had no overflow and 2.04 m of wire; after its
  repair, setup in `func` at SS was -16.3 ps (TNS -0.21 ns; mesh receive
  queues' slot-gate enables, a `link_rx` input) and hold +2.4 ps. Detailed
  routing was clean after eight passes. Extracted, before the ECO stage,
  the database read -6.9 ps of setup, -8.9 ps of hold and 30 slew pins;
  the ECO stage's repair mended them, but its detailed routing stopped
  twice on DRT-1231 at `snp_tracker.u_tracker.access_row_q[3]`'s SE pin, a
  flop that the ECO did not touch, also with the wires of every net beside
  the new cells taken off. `make gds ECO_STAGE=0` finished the database
  without the ECO stage. In a copy of the database, the router stopped on
  the same pin with an edits file that changes nothing, and with that
  pin's net or all 1,428 scan-enable nets taken off it went past the pin
  but counted 5 to 7 million violations in its first pass and was stopped:
  the router, restarted on a database that it routed in another session,
  finds millions of violations in the wires that it kept. The ECO stage's
  detailed routing has not yet finished on any run; that is the next thing
  to trace.
- Sign-off's `slack`, `electrical`, `clocks` and `crossings` fail on run
  29 (signoff/pending): hold at `scan_in[3]` into chain 3's first flop
  (-14.1 ps at SS, 26 endpoints at FF), 13 to 28 slew pins up to 347.7 ps
  against 320 ps, the port-register spread at SS by 2.8 ps (49.9 ps at
  `link_tx.credit_in[0]`, 2 of 6,280 registers; the project's 30 ps is
  missed at TT too, 31.7 ps), and chain 15 ending on
  `reg_port.ack_synchronizer.meta`. A whole `make signoff` (with its
  `record`, `rebuilt`, `goals` and `faults` checks) has not run on it.
- Runs 16 to 27, on the earlier freeze (`b6e407d`), never reached a
  global route without overflow: 34,415 in run 16 down to 409 in run 23
  and 558 in run 27, nearly all of it at last in the request tracker's
  banks 0 and 3 in the south-west, whose row-state reads ran as flat ORs
  across each bank (Run 27: the placer's density held to 0.72, to global
  routing). Placement settings did not cure it (Run 25: repeatable
  placement, and padding trials); the RTL change of run 28 did. Run 20's
  and run 23's detailed routings on that RTL were stopped unfinished.
- Clock nets carry 10 to 13% more wire capacitance on global-route
  parasitics than the tree stage estimates, and the longest, across the
  congested middle, up to 2.5 times as much (1% of them); on run 23's
  tree that moved `link_tx.o4_flit[5]`'s capture clock 130 ps later at
  FF, the kind of hold miss that global routing's repair then mends
  (1,547 endpoints in run 23). Routing clocks on M2 to M7 instead of M4
  to M7 changed the tail little (Run 26: the repeatable placement
  through the tree stage).
- `make formal`: its unbounded proof of allocations held back past O3
  timed out after 4,000 s on the RTL of `4863b50` as on the earlier
  freeze, which counts as a failure; the same property holds for 20
  cycles from reset in the bounded task, and the other five tasks and the
  six broken copies give their expected results.
- The abstracts under `abstract/` come from run 29, which is not signed
  off; `make handoff-check` passes on its views. Each output gets one
  clock-to-output in the timing models, the latest, so the models'
  earliest output is later than the block's by up to 297.3 ps at SS
  (`mesh_tx_flit[229]`, build/handoff/abstract_check.tsv), which a top's
  hold check would trust. `doc/integration.rst`'s tables are still run
  11's (`make handoff-tables` reads a whole sign-off's reports).
- Release 1.0 is not made: it needs a whole `make signoff` of the final
  run.
- Mutants: one survives (`ready_taken` in `liq_tracker`, an order-depth
  term that the ports do not reach).
- The bench's tag-generation check has known gaps: the model learns an
  index's generation from its first tag after reset, so `test=resets`
  checks none; an unsent entry excuses a skip at any index of its own
  tracker (`ranges`, `blocked`, `random` and the snoops of `quarantine`
  have such room); a generation owed at any time since an index's last tag
  is always allowed; a core reset in mid-run clears the skip and unsent
  counts unchecked; and the rounds over whole trackers run only in
  `test=banks` with seed 1.
- The flow's shift-mode check leaves out unconstrained endpoints, because
  OpenSTA passes no clock through a gate held open by `scan_en`; the early
  sign-off run judges that mode instead.
- The scan shift simulation runs both clocks in phase, so it would not
  notice a `reg_clk` chain flop clocked by `clk`.
- The chains have no lockup latches; each chain holds one clock.
- CI places without timing or routability feedback, to fit its time; the
  placement figures above come from the full settings.
- DRC judges 128 of 640 windows; a whole-die DRC has not run.
