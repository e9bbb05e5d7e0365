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

![Routed layout, run 35](runs/run35_final.png)

**Status: not signed off.** `make signoff` from a clean checkout of
commit `dd3c294` laid out a block other than run 35 and failed sign-off
on items that are now listed in `signoff/pending` with their figures:
setup -89.5 ps at SS (a receive-buffer SRAM's read data into the enable
of a snoop-tracker clock gate), two pins at 328.5 and 324.1 ps of slew
against 320 ps, hold -0.64 ps at FF on four `link_tx` endpoints, one port
register 67.9 ps from the mean clock arrival at SS and 52.1 ps at TT
against 47.05 ps, one clock pin at 63.8 ps of slew at TT against 60 ps,
and one more item of the clocks check whose figure was not reported. The
flow's global placement depends on the checkout's path and environment
(Run 36: a clean rebuild, and the environment), so run 35, which was laid
out in this checkout, is not what another checkout rebuilds.

Release 1.0 (run 33, RTL of commit `4863b50`) passed the whole sign-off
run with the release bars. Four faults of that RTL were then mended: a
register write lost when a core reset cut its acknowledge short, an
offered error response that changed when `NODE_ID` was written, outbound
RSP messages starved of scarce RSP credits by error completions, and a
snoop stream below one flit per cycle. The RTL is frozen again at commit
`ac441c1`, with the outline fixed at 53% starting utilization of that
netlist (core 298.512 x 185.760 um, die 57,234 um2). Run 34 laid it out
with the flow of commit `a7c0800` and the ECO stage of commit `3a702b6`.
Run 35 takes run 34's database after the ECO stage through the hold trim
of commit `73d1ac7` and the finishing steps. The whole sign-off run on
that database (`signoff run signoff/naseberry_liq.toml -j 12 --record`,
commit `21c2cf5`, 247 minutes) gave SIGNOFF PASS with an empty pending
list: 29 checks pass, among them setup (+10.2 ps at SS) and hold (+3.0
ps at FF) in both modes, the port registers' clock spread (40.4 ps at SS
against 47.05 ps), crossings, electrical, IR drop, power, DRC on its
sampled windows, LVS, routing, gate simulation, equivalence, bench,
coverage and mutants. No run with the release bars (`--release`) was
made on run 35. Release 1.1 (Naseberry-LIQ release notes) and the
integration datasheet describe run 35.

Run 36 is a clean rebuild of the mended flow (commit `25dbdc2`, its ECO
stage started again at `997bd31`), which now runs its tools
from a link of fixed length with a fixed environment, counts each scan
chain's first flop among the port registers as sign-off does, and keeps
5% of the slew limit in hand at the ECO stage. It reached a clean
detailed route (setup +1.2 ps and hold +5.0 ps on global routing's
estimate, no overflow) and the ECO stage's first session (setup -0.3 ps
and hold -12.9 ps on its own extraction before repair); the ECO stage,
the hold trim, the finishing steps and sign-off had not ended when these
figures were written, so the mended flow has no sign-off figure.

## Targets and results

Each row names the run and commit that made its figure. "run 35,
sign-off" is the whole sign-off run on run 35's final database at commit
`21c2cf5`. "RTL at
ac441c1" is the bench of commit `0c68d6e` on the repaired RTL. The
rows from "Cells" down are Release 1.0's and describe the RTL of
`4863b50`: "run 33" is that RTL through the flow of commit `beb3b16` to
detailed routing (run 29), then the ECO stage of commit `cf94b1d` (run
31), the hold trim of commit `a7c80d1` and the finishing steps; "run 33,
sign-off" is the sign-off step of `make signoff RELEASE=1` (`signoff run
signoff/naseberry_liq.toml -j 8 --release`) on its final database at
commit `97d75cd`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Inbound throughput | >= 272 Gb/s | 272.05 Gb/s | RTL at ac441c1, bench `test=workload` |
| Outbound throughput | >= 272 Gb/s | 272.05 Gb/s | RTL at ac441c1, bench `test=workload` |
| Snoop stream with header-only answers out of order, 8 to 30 cycles | one flit per cycle each way | 1.000 in and out over 2,000 cycles (0.955 and 0.935 on the RTL of `4863b50`) | RTL at ac441c1, bench `test=workload` |
| Link to mesh latency, uncontended | <= 7 cycles | 7 | RTL at ac441c1, bench `test=latency` |
| Quarantine of 1,024 busy entries, healthy responses with two data flits | <= 2,400 cycles | 2,058 | RTL at ac441c1, bench `test=quarantine` |
| Healthy share of RSP slots during that quarantine | >= 50% | 50.2% | RTL at ac441c1, bench `test=quarantine` |
| The same with header-only healthy responses | <= 2,400 cycles, >= 50% | 2,057 cycles, 50.2% | RTL at ac441c1, bench `test=quarantine` |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% of lines and branches; 28 of 30 and 20 of 20 | RTL at ac441c1 |
| Outline | 53% starting, 1.6:1, die <= 57,300 um2 | core 298.512 x 185.760 um (1.607:1), 52.94% starting; die 301.104 x 190.080 um, 57,234 um2 | run 34 (`make check-floorplan`) |
| Core clock at SS, repaired RTL | 941 ps | met: +10.2 ps in `func` at SS, +101.6 and +150.8 ps at TT and FF; `shift` met | run 35, sign-off |
| Hold, repaired RTL | >= 0 | met: +6.7 / +7.8 / +3.0 ps at SS / TT / FF in both modes | run 35, sign-off |
| Port registers within 47.05 ps of the mean (sign-off), 30 ps (project), repaired RTL | 47.05 ps, 30 ps | met in sign-off: 40.4 ps at SS (`mesh_rx.queue[2].slot[1].data[78]`), 29.9 ps at TT, 27.6 ps at FF, 0 of 6,280 over; the project's 30 ps against the port registers' own mean missed at SS (204 of 6,268, worst -39.0 ps, `make check-layout`) | run 35, sign-off; run 35 |
| Clock-pin slew at typical, repaired RTL | <= 60 ps | met at the registers: 53.4 ps (`mesh_rx.queue[1].slot[2].data[90]`); 81.6 ps at the SRAM clock buffer's input (`make check-layout`) | run 35, sign-off; run 35 |
| Static IR drop, power, repaired RTL | <= 3% | 1.50% VDD, 1.60% VSS; 93.6 mW at TT (SRAMs 58.2 mW, as stated in the power settings); slew 290.6 ps of 320 ps, load 15.45 of 23.04 fF | run 35, sign-off |
| Core clock and hold, repaired RTL, clean checkout | 941 ps, >= 0 | missed: setup -89.5 ps in `func` at SS (1 of 71,540 endpoints, `rx_buffer.slice[0].sram.macro/rdata_out[9]` to `snp_tracker.u_tracker.g_bank[0].u_row_gate.icg/ENA`); hold -0.64 ps at FF in both modes (4 endpoints, `link_tx.o5_flit[164]` to `link_tx.link_tx_flit[164]`) | `make signoff` from a clean checkout at `dd3c294` |
| Port registers and clock-pin slew, repaired RTL, clean checkout | 47.05 ps, 60 ps | missed: 67.9 ps at SS and 52.1 ps at TT (`link_tx.o5_flit[174]`, 1 of 6,278); 63.8 ps at `rx_buffer.out_flit[40]`, 1 of 35,278 pins; one more clocks item, figure not reported | `make signoff` from a clean checkout at `dd3c294` |
| Slew, repaired RTL, clean checkout | 320 ps | missed: 328.5 ps at `snp_tracker.u_tracker.g_bank[0].u_row_gate.icg/ENA`, 324.1 ps at `wire43140/Y`, in both modes | `make signoff` from a clean checkout at `dd3c294` |
| Cells | about 150,000 planned, 300,000 for the size check | 156,535 at synthesis; 144,641 in sign-off's size check; 173,249 placed at the end, 27,546 um2 of cells and 4,655 um2 of SRAMs (58.7% of the core) | run 33, sign-off |
| Core clock at SS 0.63 V 100 C, OCV | 941 ps | met: +24.8 ps in `func` at SS, +114.2 and +157.5 ps at TT and FF; outputs +101.9 ps at SS; `shift` met | run 33, sign-off |
| Static IR drop | <= 3% | 1.50% VDD, 1.54% VSS at 90.3 mW | run 33, sign-off |
| Hold at SS, TT and FF | >= 0 | met: +5.5 / +3.8 / +2.6 ps at SS / TT / FF in both modes (`ras_fence[11]` into `sequencer.fenced[11]` at FF) | run 33, sign-off |
| Slew, capacitance | Liberty | met: worst slew 299.9 ps at SS against 320 ps, worst load 14.1 of 23.0 fF | run 33, sign-off |
| Port registers within 47.05 ps of the mean (sign-off), 30 ps (project) | 47.05 ps, 30 ps | 46.3 ps at SS (`mesh_rx.queue[0].ready`), 29.1 ps at TT, 22.5 ps at FF: sign-off's limit met, the project's 30 ps missed at SS (214 of 6,269 registers, `make check-layout`) | run 33, sign-off; run 33 |
| Clock-pin slew at typical | <= 60 ps | 49.9 ps worst at registers (`mesh_rx.out_flit[125]`); 66.1 ps at a clock buffer's input (`make check-layout`) | run 33, sign-off; run 33 |
| Power at the workload | | 90.3 mW at TT (SRAMs 58.2 mW, as stated in the power settings) | run 33, sign-off |
| DRC, LVS | clean | pass (DRC on 124 of 620 windows drawn by the tool; LVS by tracing metal to pins); routing: no open, short or rule violation on 172,621 nets; detailed router: 0 violations after nine passes | run 33, sign-off |
| Scan chains | 16, reg_clk alone | 16 chains shift through the routed netlist, 4,792 cycles; sign-off's crossings check passes | run 33 (`make scan-shift`), run 33, sign-off |
| GDS layers | M1 to M7 only | no shape on M8, M9, V7 or V8 | run 33 (`make check-gds`) |

## Test command

    make ci

`make ci` runs, side by side, the sign-off tool on the sources (`signoff
run signoff/naseberry_liq.toml --only
lock,design,bench,coverage,mutants`), the four-state check through reset
and a short stretch of traffic (`scripts/xcheck.sh`, with two negative
cases: a stand-in unit, and the RTL with the reset of the trackers'
spare row lost), and the flow through global
placement, in `build/ci_flow` and without timing or routability feedback,
with its checks (constraints that match nothing, unconstrained
endpoints, macros, supplies, pins by edge, the outline's starting
utilization and die area with three negative cases, scan targets, and the
feed points against `signoff/naseberry_liq.power.toml`); then `signoff run
--early` on the placed database. `.ci/run` calls it; a run from a clean
clone with an empty HOME took 21.8 minutes on this machine at commit
`48840c5`, beside the ECO stage of a flow run.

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
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review, integration datasheet (`integration.rst`), release notes (`release.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model, self-checking bench, macro and clock-gate models, X check |
| `model/` | Murphi models of the tracker protocol and bank pipeline (`make model`) |
| `formal/` | SymbiYosys proof of the tracker's allocation at reduced size, with broken copies (`make formal`); the tracker's equivalence with the earlier freeze (`make formal-equiv`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/`, `Makefile` | reduced-stack set-up, floorplan, pins, power grid, placement, clock, route and ECO scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `eco/` | ECO edits of earlier layouts, outside the build |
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
- RTL of every unit at full size, frozen at `ac441c1`. The bench's twelve
  runs pass on it, both quarantine cases in one run with figure names of
  their own, with random RSP back-pressure independent of the flit and a
  check that every offered RSP flit stays until it is taken (except an
  inserted error header after 16 cycles). Coverage is 100% of lines and
  branches; 28 of 30 and 20 of 20 mutants are caught.
- Four repairs after Release 1.0, each with a bench check that fails on
  the RTL of `4863b50` and passes now (Run 34: the repaired RTL on its own
  outline). The register port's front end sees the core reset through a
  synchronizer of its own and keeps an open access raised until the core
  has performed it again (`test=resets` sweeps a minimum-length reset over
  160 offsets of a write and of a read; interface specification, section
  1.2, gives the window in which `reg_ack` may still rise). The sequencer
  holds `NODE_ID` with its error-response head, and `mesh_tx` reloads its
  copy only while no error is offered (`test=blocked`). Error completions
  wait while an RSP message has its turn on the RSP credits at O0
  (`test=mesh_share`, interface specification, section 5.2). The snoop
  tracker chooses the bank at O3, so a snoop stream with header-only
  answers out of order runs at one flit per cycle each way
  (`test=workload`).
- The place stage is rebuilt whenever the ORFS settings change
  (`ORFS_EXTRA` is hashed with synthesis), and `make ci` places in a
  folder of its own (`build/ci_flow`).
- `scan_en` is timed in `shift` mode with the scan ports' budget against
  both clocks, so every SE pin and clock-gate test enable has a setup and
  hold check (met in sign-off on run 35); the flow's shift-mode check now includes unconstrained
  endpoints.
- Interface specification: the aliasing bound (section 7.3), the RSP rate
  while the walk runs and the error-completion queue's hold on inbound
  REQ and SNP (section 5.3), each partition's 2,400-cycle bound from its
  own fence (section 8.3), and ten gaps closed in sections 1.2, 4.2, 8.2,
  8.3 and 9.2.
- The tracker reads its rows' state by 16-row groups, each group's OR kept
  as a net (design review R25, Run 28: the tracker's row-state reads by
  row group). `make formal-equiv` proves the full-size tracker equal,
  register for register, to the flat reads of commit `b6e407d` (49,701
  equivalences), and fails on a copy with one group broken.
- Tracker search in two registered stages, a candidate and a spare per
  bank (design specification, section 2.3). `make formal` proves at
  reduced size that every allocation takes a free row, that a candidate
  is there whenever admission lets O3 allocate, and that a free row waits
  at most two cycles for one; three broken copies fail it. With the bank
  chosen at O3 (the snoop tracker's) it proves the same, with allocations
  held back past O3 as well, and that the chosen bank has room in its
  write buffer; two broken copies of that choice fail it.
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
- ECO stage in three sessions, part of `make gds`: netlist fixes and
  repair with incremental global routing, detailed routing of the whole
  database, extracted report. On run 29's routed database (runs 30 and
  31) it moved each synchronizer's first stage in its chain to just before
  its second stage, gave the balance buffer above two late port registers
  a larger drive, repaired slew, setup and hold, and routed clean in nine
  passes (50 to 54 minutes on 12 threads). That resize names a buffer of
  run 29's tree; it stands in `eco/run31_clock.tcl`, outside the build,
  and the ECO stage of commit `6cf9d0a` runs it.
- Hand-off (`make handoff`, doc/integration.rst): GDS, database,
  netlists, SPEF of each corner from its own extraction, `func` and
  `shift` SDCs, abstract LEF with pin access and supply pins, timing
  models at SS, TT and FF each written alone, and the reduced-stack kit;
  `make handoff-check` and its negative cases, which also find a pin
  declared twice. Built and checked on run 35's results; the abstracts
  under `abstract/` are run 35's, and doc/integration.rst's tables,
  power figures and sign-off limits are generated from run 35's views and
  sign-off run (`make handoff-tables`).
- Repeatable flow runs: placements from the same inputs parted in the
  placer's timing-driven pass, on 1 thread as on 4, whenever address
  randomization was on (run 23's first placement: -239.2 ps and TNS -600
  ns against run 20's -164.1 ps and -17.3 ns). The Makefile runs every
  OpenROAD step without address randomization (`setarch -R`): two
  placements on 4 threads then wrote the same cells, masters and places
  (Run 25: repeatable placement, and padding trials).
- Global and detailed routing are stages of their own (`make grt`, `make
  route`), so a detailed routing that is stopped keeps its global route.
- Four-state check (`make xcheck`, Icarus): after reset, register writes
  open a range and both sides send request and snoop headers, data and
  responses; the control outputs and every flit offered with its valid
  high must stay free of X (11 `link_tx`, 6 `mesh_tx` and 8 RSP flits).
  It fails on the RTL with the trackers' spare row out of reset (X in
  every header's tag) and on a stand-in unit, and takes 3 s.
- The project's own checks, each with a negative case: `make xcheck`,
  `make scan-shift`, `make check-layout`, `make check-gds`, `make
  check-floorplan`, `make handoff-check`. `make check-layout` fails on
  run 35 (see Open); `make handoff-check` passes on run 35's views.
- Run 29: the first routed database on the frozen RTL, clean in detailed
  routing (eight passes, 55 minutes on 12 threads), through global routing
  without overflow on the outline at 53%. Sign-off's groups pass on it for
  setup at every corner, IR drop, power, placement, macros, grid, routing,
  LVS, DRC on its sampled windows, parasitics, corners, size, structure,
  equivalence, the RTL match and gate simulation (run 29, sign-off; Run
  29: the RTL frozen at 4863b50 on its own outline).
- Scan order at synchronizers: the ECO stage's netlist fix puts each
  first stage just before its second stage, and sign-off's crossings check
  passes on run 33. `flow/chains.tcl` stays as it placed run 29, which
  moved only the last first stage at a chain's end, so that the stages
  before the ECO stage keep their results. The scan shift simulation
  models every clock-gate size that the tree stage uses and shifts all 16
  chains of run 33's netlist (4,792 cycles).
- Hold trim stage (`make trim`, `flow/eco_trim.tcl`, Run 33: run 31's
  routed result and the hold trim): capture-clock buffers move from LVT
  to SLVT, which have the same outline and pins, so no wire changes. It
  times SS, TT and FF with the extraction read before the SDC, as
  sign-off reads it. In that order, sessions on run 31's final database
  read sign-off's -0.57 ps to within 0.03 ps; the trim's own extraction,
  which lacks the finishing steps' metal fill, read +0.09 ps on run 31's
  ECO result, so the trim aims at 3 ps. It made 22 swaps there. A setup
  pass comes first (SLVT twins on the worst path of each endpoint under
  +5 ps) and a port pass last: each port register later than 42.05 ps
  from the mean clock arrival of all `clk` registers, at any corner, gets
  SLVT twins on the clock buffers below its clock gate. The mean is
  sign-off's own (its clock-arrival helper, which the SDC sources), and
  it lies about 44 ps earlier than the port registers' own mean. On run
  34's ECO database the pass read the same -27.11 to +47.29 ps at SS as
  sign-off, and two leaf swaps left -27.05 to +40.37 ps (Run 35: run 34's
  routed result and the port pass).
- A whole sign-off run with the release bars on run 33 (RTL `4863b50`,
  commit `97d75cd`): SIGNOFF PASS, 30 checks pass, among them setup and
  hold in both modes at SS, TT and FF, electrical, clocks, crossings, IR
  drop, power, DRC on the sampled windows, LVS, routing, gate simulation,
  equivalence, goals, rebuilt and record (within 2% of run 31's figures
  in `runs/signoff.csv`).

## Open

- No sign-off run with the release bars (`--release`) was made on run 35;
  its whole run with `--record` passed with an empty pending list.
- The hold trim's setup pass makes up for the ECO stage's repair, which
  judges its new hold buffers on estimated wires: after the re-route
  three input ports' paths missed setup by up to 24.9 ps in sign-off's
  order (42.1 ps in the stage's own), each through a new HB4xp67.
- The ECO stage reads the SDC before any parasitics, so the port budgets'
  reference register is chosen from arrivals without wire delay. On run
  31 that placed it 12 ps late at FF, and every input port's hold path
  looked 12 ps better to the stage than to sign-off (Run 32: the ECO
  stage timed with its extraction before the SDC). The stage keeps run
  31's order with 8 ps of extra hold uncertainty at input-port registers
  as a stand-in, since its corrected version, routed again in full (run
  32), lost 40 ps of setup and 9 ps of hold to the re-route. The hold
  trim times in sign-off's order.
- The tree stage's repair runs after its port balance and may swap tree
  buffers to SLVT: on run 34 it swapped 24, the root of `clk`'s tree among
  them, and left port registers 48.4 ps early and 51.4 ps late against
  their mean at SS on the routed database's extraction, over sign-off's
  47.05 ps. The ECO stage moves such leaves back against the port
  registers' own mean with a 35 ps bound, and the hold trim's port pass
  then against sign-off's mean. The tree stage itself and the ECO stage's
  reference are unchanged, since changing either would lay the block out
  again from that stage on.
- The ECO stage's detailed routing routes the whole database again (about
  50 minutes): restarted on a database that it routed in another session,
  the router kept none of the wires that it found (run 29's attempts,
  DRT-1231 or millions of violations in its first pass). Why was not
  traced.
- `make check-layout`, the project's own layout check, fails on run 35 on
  the project's targets that are tighter than sign-off's: 204 of 6,268
  `clk` port registers lie more than 30 ps from the port registers' own
  mean at SS, latest rising arrival (worst -39.0 ps,
  `link_tx.link_tx_flit[185]`), and the SRAM clock buffer's input reaches
  81.6 ps of slew at TT (`sram_clock_buffer_1/A`; sign-off holds the
  registers' clock pins to 60 ps).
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
  with the bank chosen at O0 timed out after 4,000 s on the RTL of
  `ac441c1`, as on `4863b50` and the earlier freeze, which counts as a
  failure; the same property holds for 20 cycles from reset in the
  bounded task, and the other nine tasks and the ten broken-copy runs
  give their expected results (3.0 hours in all).
- Each output gets one clock-to-output in the timing models, the latest,
  so the models' earliest output is later than the block's by up to 313.2
  ps at SS (run 35, build/handoff/abstract_check.tsv), which a top's hold
  check would trust.
- `make signoff` from a clean checkout of `dd3c294` failed sign-off on
  the items of `signoff/pending`. The flow's global placement follows the
  order of objects in the tools' memory, which the checkout's path and
  the environment move even without address randomization: two clean
  checkouts with other paths and environments parted in the global
  placer's first iteration from the same synthesized netlist and
  floorplan, while a checkout at a path of the same length, in the same
  environment, repeated this checkout's placement byte for byte (Run 36:
  a clean rebuild, and the environment). The flow now runs the tools
  from a link of fixed length to the checkout, with a fixed environment,
  and two checkouts at paths of other lengths, in other environments,
  then wrote the same placed database; their routing and later stages
  have not been compared. The flow's own draw differs from run 35's, and
  has had no sign-off run.
- The flow closes setup only to 0 ps before the ECO stage routes the
  whole block again, and that re-route cost up to 44.8 ps of setup in
  runs 32 and 34; the hold trim's setup pass mends only a few picoseconds.
  The clean checkout's worst path, from a receive-buffer SRAM's read data
  through `wire43140` at 324 ps of slew into a snoop-tracker clock gate's
  enable, ended at -89.5 ps. The flow's slew repair at the ECO stage now
  keeps 5% of the limit in hand; the setup margin is unchanged.
- The clean checkout's port-register miss (`link_tx.o5_flit[174]`, 67.9
  ps at SS) is a register that no functional port reaches. Sign-off
  counts each scan chain's first flop, which `scan_in` reaches at SI, and
  the flow's port-register query counted D pins only, so neither the tree
  stage's port balance nor the ECO stage's and the hold trim's port fixes
  moved such flops. The query, and `make check-layout`'s, now count SI
  as well (12 and 13 more registers on run 36's two placements); the
  change has not yet been through sign-off.
- Mutants: two survive (`ready_taken` in `liq_tracker`, an order-depth
  term that the ports do not reach, and `reg_port.stale` held at 0, which
  matters only for a core reset shorter than its minimum or a
  synchronizer that resolves a cycle late, neither of which the bench
  drives).
- The bench starts every register at 0, and random starts make the RTL's
  own assertions fire in the two clock edges before the synchronous reset
  takes hold, so no bench run shows that `rst_n` clears every register. A
  lost reset of the trackers' spare row (`spare_refill` with `rst &` for
  `rst |`) passes every bench run: from zeros it only changes which free
  row an allocation takes, which the interface specification leaves open
  (section 7.1). The four-state check with traffic catches it (X in every
  header's tag), and `make formal` does too (`bmc` and `props` fail); CI
  runs the first.
- The four-state check drives one fixed pattern (one range, no fences,
  back-pressure, register reads, core reset or generation wrap), counts
  its flits exactly, and ignores the RTL's assertions: the write-buffer
  comparison of `liq_tracker` fires in Icarus on slots never written
  (5,891 reports in a passing run).
- `make formal` at reduced size does not show that the late bank
  choice needs its free count to lag two cycles rather than one, nor its
  saturation at 7 (never reached with four rows a bank; a run at eight
  rows passed 19 cycles of `bmc_late`, and its unbounded proof timed out).
- The bench's twelve runs take 45 to 49 s together, over the 40 s that
  sign-off asks for, so gate simulation and the mutants run slower.
- The bench's tag-generation check has known gaps: the model learns an
  index's generation from its first tag after reset, so `test=resets`
  checks none; an unsent entry excuses a skip at any index of its own
  tracker (`ranges`, `blocked`, `random` and the snoops of `quarantine`
  have such room); a generation owed at any time since an index's last tag
  is always allowed; a core reset in mid-run clears the skip and unsent
  counts unchecked; and the rounds over whole trackers run only in
  `test=banks` with seed 1.
- The scan shift simulation runs both clocks in phase, so it would not
  notice a `reg_clk` chain flop clocked by `clk`.
- The chains have no lockup latches; each chain holds one clock.
- CI places without timing or routability feedback, to fit its time; the
  placement figures above come from the full settings.
- DRC judges only the windows that sign-off draws (124 of 620, run 35,
  sign-off); a whole-die DRC has not run.
