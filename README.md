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

![Routed layout, run 38](runs/run38_route.png)

**Status: not signed off.** The block has no sign-off run on the present
flow. Run 38 laid it out from a clean checkout of commit `e0ec090` in one
invocation of `make gds`, to the GDS in 5.6 hours; its hand-off views,
the project's own checks and its sign-off run have not run. By the flow's
own figures it misses one target: the latest port register at SS is
53.40 ps after the mean clock arrival, against 47.05 ps. The seven items of `signoff/pending` are the misses of `make signoff`
from a clean checkout of commit `dd3c294`, on an earlier layout, and stay
listed until a sign-off run shows them passing. The last layout that
passed sign-off is run 35, at commit `21c2cf5` in the working checkout; a
clean checkout of `dd3c294` did not rebuild it. The abstracts under
`abstract/`, the integration datasheet and the release notes describe run
35.

## Targets and results

Each row names the run and commit that made its figure. "RTL at ac441c1"
is the bench of commit `0c68d6e` on the RTL frozen at `ac441c1`.
"Run 38" is the flow of commit `e0ec090` from a clean checkout in one
invocation (runs/run38.rst); its timing figures are the flow's own, in
sign-off's order (extraction read before the SDC) at SS, TT and FF, on
the routed database after the trim and before the finishing steps' fill.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Inbound throughput | >= 272 Gb/s | 272.05 Gb/s | RTL at ac441c1, bench `test=workload` |
| Outbound throughput | >= 272 Gb/s | 272.05 Gb/s | RTL at ac441c1, bench `test=workload` |
| Snoop stream with header-only answers out of order, 8 to 30 cycles | one flit per cycle each way | 1.000 in and out over 2,000 cycles | RTL at ac441c1, bench `test=workload` |
| Link to mesh latency, uncontended | <= 7 cycles | 7 | RTL at ac441c1, bench `test=latency` |
| Quarantine of 1,024 busy entries, healthy responses with two data flits | <= 2,400 cycles | 2,058 | RTL at ac441c1, bench `test=quarantine` |
| Healthy share of RSP slots during that quarantine | >= 50% | 50.2% | RTL at ac441c1, bench `test=quarantine` |
| The same with header-only healthy responses | <= 2,400 cycles, >= 50% | 2,057 cycles, 50.2% | RTL at ac441c1, bench `test=quarantine` |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% of lines and branches; 28 of 30 and 20 of 20 | RTL at ac441c1 |
| Outline | 53% starting, 1.6:1, die <= 57,300 um2 | core 298.512 x 185.760 um (1.607:1), 52.94% starting; die 301.104 x 190.080 um, 57,234 um2 | `make check-floorplan` (CI) |
| Core clock at SS 0.63 V 100 C, OCV | 941 ps | +6.96 ps (flow's own extraction, sign-off's order, before fill); no sign-off figure yet | run 38 |
| Hold at SS, TT and FF | >= 0 | +5.05 ps at FF (flow's own, 0 endpoints under its 5 ps target); no sign-off figure yet | run 38 |
| Slew, capacitance | Liberty | no pin over its limit on the flow's extraction (repair at 85% of the slew and 90% of the capacitance limit); no sign-off figure yet | run 38 |
| Port registers within 47.05 ps of the mean clock arrival | 47.05 ps | **missed**: -13.05 to +53.40 ps at SS (`mesh_rx.queue[2].slot[1].data[170]`), -11.50 to +37.55 at TT, -12.97 to +28.79 at FF, of the mean of all `clk` registers (6,282 registers, flow's own); no sign-off figure yet | run 38 |
| Clock-pin slew at typical | <= 60 ps | 51.3 ps worst of 35,506 register, clock-gate and SRAM clock pins (flow's own); no sign-off figure yet | run 38 |
| Routing | clean | global routing 0 overflow (35.98%); detailed routing 0 violations, 1.674 m, 2.368 M vias | run 38 |
| Sign-off | SIGNOFF PASS | not run on run 38; `make signoff` from a clean checkout of `dd3c294` failed on the items of `signoff/pending`; run 35 passed at `21c2cf5` in the working checkout | run 38; `dd3c294`; run 35 |

## Test command

    make ci

`make ci` runs, side by side, the sign-off tool on the sources (`signoff
run signoff/naseberry_liq.toml --only
lock,design,bench,coverage,mutants`), the four-state check through reset
and a short stretch of traffic (`scripts/xcheck.sh`, with two negative
cases: a stand-in unit, and the RTL with the reset of the trackers'
spare row lost), and the flow through global placement, in
`build/ci_flow` and without timing or routability feedback, with its
checks (constraints that match nothing, unconstrained endpoints, macros,
supplies, pins by edge, the outline's starting utilization and die area
with three negative cases, scan targets, and the feed points against
`signoff/naseberry_liq.power.toml`); then `signoff run --early` on the
placed database. `.ci/run` calls it; a run from a clean clone with an empty HOME took 33.7 minutes on this machine at commit `e0ec090`, beside a layout run (17.7 minutes alone at `3c701f8` on an earlier machine).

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
| `flow/`, `scripts/`, `Makefile` | reduced-stack set-up, floorplan, pins, power grid, placement, clock, route, extraction and trim scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `eco/` | the ECO repair and full re-route that earlier layouts needed, and their edits, outside the build (the Makefile of commit `0da1b85` runs them) |
| `abstract/` | LEF and Liberty abstracts for die integration (`make handoff`, then `make abstract`) |
| `runs/` | run table and records |

## The flow

`make gds` runs these stages. Each restarts from the first stage whose
inputs' content changed (`flow/stage.tcl`), and each OpenROAD step runs
from a link of fixed length to the checkout, with a fixed environment and
without address randomization, so that another checkout rebuilds the same
database.

| Stage | What it does |
|---|---|
| synth, floorplan | Yosys at the slow corner with LVT and SLVT; the outline of 53% starting utilization; SRAM rows, power grid on the feed-point lattice |
| place | global placement, timing- and routability-driven; scan chains stitched by location, each synchronizer's first stage just ahead of its second stage |
| cts | placement repair; the clock tree, buffers centred on their pins and sized for 45 ps at SS, clock gates sized, long clock wires repeated, branches balanced, port registers on leaves of their own balanced to one target, SRAMs clocked near it; then the tree is held (dont_touch) and setup, scan, port and hold repair follow |
| grt | global routing; slew, capacitance, setup and hold repair on its parasitics, the tree still held |
| route | detailed routing, 12 threads |
| eco | extraction and timing of the detailed router's database; no repair and no re-route follows detailed routing |
| trim | threshold swaps that need no wire, timed in sign-off's order at SS, TT and FF: setup, clock-pin slew, hold, port registers' clock arrivals |
| finish | fill and the final database, GDS |

Every repair keeps a margin: 15% of the slew limit, 10% of the
capacitance limit, 10 ps of setup and 10 ps of hold (`flow/config.mk`).

## Closed

- Specification, interface and review table (R1 to R25). The interface
  specification states the RSP slot rules for error responses (sections
  3.4, 8.3 and 8.4), the aliasing bound (section 7.3), the RSP rate while
  the walk runs and the error-completion queue's hold on inbound REQ and
  SNP (section 5.3), and each partition's 2,400-cycle bound from its own
  fence (section 8.3).
- Protocol models: both pass; each of six mechanisms, switched off, fails
  as expected (`make model`).
- RTL of every unit at full size, frozen at `ac441c1`. The bench's twelve
  runs pass on it, both quarantine cases in one run with figure names of
  their own, with random RSP back-pressure independent of the flit and a
  check that every offered RSP flit stays until it is taken (except an
  inserted error header after 16 cycles). Coverage is 100% of lines and
  branches; 28 of 30 and 20 of 20 mutants are caught.
- The register port's front end sees the core reset through a
  synchronizer of its own and keeps an open access raised until the core
  has performed it again (`test=resets` sweeps a minimum-length reset over
  160 offsets of a write and of a read; interface specification, section
  1.2). The sequencer holds `NODE_ID` with its error-response head, and
  `mesh_tx` reloads its copy only while no error is offered
  (`test=blocked`). Error completions wait while an RSP message has its
  turn on the RSP credits at O0 (`test=mesh_share`, interface
  specification, section 5.2). The snoop tracker chooses the bank at O3,
  so a snoop stream with header-only answers out of order runs at one
  flit per cycle each way (`test=workload`).
- The tracker reads its rows' state by 16-row groups, each group's OR kept
  as a net (design review R25). `make formal-equiv` proves the full-size
  tracker equal, register for register, to the flat reads of commit
  `b6e407d` (49,701 equivalences), and fails on a copy with one group
  broken.
- Tracker search in two registered stages, a candidate and a spare per
  bank (design specification, section 2.3). `make formal` proves at
  reduced size that every allocation takes a free row, that a candidate
  is there whenever admission lets O3 allocate, and that a free row waits
  at most two cycles for one; three broken copies fail it. With the bank
  chosen at O3 (the snoop tracker's) it proves the same, with allocations
  held back past O3 as well, and that the chosen bank has room in its
  write buffer; two broken copies of that choice fail it.
- Four-state check (`make xcheck`, Icarus, in CI): after reset, register
  writes open a range and both sides send request and snoop headers, data
  and responses; the control outputs and every flit offered with its
  valid high must stay free of X (11 `link_tx`, 6 `mesh_tx` and 8 RSP
  flits). It fails on the RTL with the trackers' spare row out of reset
  (X in every header's tag) and on a stand-in unit, and takes 3 s.
- Outline fixed at 53% starting utilization of the frozen netlist
  (design specification, section 8) as figures in `flow/config.mk`; the
  floorplan check holds the starting utilization and the die area against
  the locked limit and fails on three bad inputs (CI).
- `scan_en` is timed in `shift` mode with the scan ports' budget against
  both clocks, so every SE pin and clock-gate test enable has a setup and
  hold check; the flow's shift-mode check includes unconstrained
  endpoints.
- Wire estimates fitted to an extraction (`flow/wire_rc.tcl`, Run 13:
  parasitic correlation): global-route timing of that run's worst 200
  endpoints moved from 79.9 ps to 2.5 ps mean error against sign-off's
  extraction.
- Power grid for the drop map (Run 15: power grid for the drop map): a
  grid for each SRAM master, M6 and M7 laid on the feed-point lattice
  (12.6% and 20.4% of their tracks), the lattice spread over the whole
  core, and the receive-buffer SRAMs one feed pitch apart under the feed
  columns.
- Repeatable flow runs: each OpenROAD step runs without address
  randomization (`setarch -R`), from a link of fixed length to the
  checkout (`/tmp/naseberry-liq-` and 16 hex digits of the checkout
  path's hash) and with a fixed environment, since the global placer
  follows the order of objects in memory, which the paths' lengths and
  the environment's size move (Run 36: a clean rebuild, and the
  environment). Two checkouts at paths of other lengths, in other
  environments, wrote the same placed database.
- Clock-tree stage for sign-off's limits (Run 14: clock trees for
  sign-off's limits): clock gates moved to their registers and sized for
  their nets, repeaters on long clock wires, port registers on leaves of
  their own balanced to one target, SRAMs clocked through buffers at the
  feed and at the pins; the tree is then held against repair, so that no
  repair moves a branch after the balance.
- Scan order at synchronizers: placement stitches each synchronizer's
  first stage into the chain just ahead of its second stage, so that in
  shift its output reaches its second stage alone (sign-off's crossings
  check; 2 first stages moved in run 38).
- Trim (`make trim`, `flow/eco_trim.tcl`): threshold swaps on the routed
  database that need no wire, timed in sign-off's order at SS, TT and
  FF: setup, clock-pin slew, hold (capture-clock SLVT twins, then LVT
  twins on the data side) and the port registers' clock arrivals against
  sign-off's mean. On run 38 it took hold from -2.64 to +5.05 ps at FF
  with 48 swaps and the latest port register from +54.80 to +53.40 ps at
  SS with six.
- Stages restart from the first one whose inputs' content changed;
  global and detailed routing are stages of their own, so a stopped
  detailed routing keeps its global route. `make ci` places in a folder
  of its own (`build/ci_flow`).
- Hand-off (`make handoff`, doc/integration.rst): GDS, database,
  netlists, SPEF of each corner from its own extraction, `func` and
  `shift` SDCs, abstract LEF with pin access and supply pins, timing
  models at SS, TT and FF each written alone, and the reduced-stack kit;
  `make handoff-check` and its negative cases, which also find a pin
  declared twice.
- The bench's twelve runs take 25.6 s one after another on this machine
  (sign-off asks for under 40 s), measured on the bench that CI's
  sign-off run built at commit `70e6af3`.
- The project's own checks, each with a negative case: `make xcheck`,
  `make scan-shift`, `make check-layout`, `make check-gds`, `make
  check-floorplan`, `make handoff-check`.

## Open

- No sign-off run on the present flow's layout, and so no SIGNOFF PASS:
  run 38's hand-off views, the project's own checks and sign-off run
  have not run. The clocks item that the `dd3c294` report
  did not print is unnamed until then.
- Port registers at SS: the latest is 53.40 ps after the mean on run 38
  (flow's figure), against 47.05 ps. The tree stage's port balance brings
  early leaves to its target with delay chains and leaves late ones as
  they are (up to +46.1 ps of its target on run 38's placement
  parasitics); the trim's threshold swaps moved the latest by 1.4 ps.
  No mend has been laid out.
- `make signoff` from an empty `build/` takes longer than eight hours
  on this machine: run 38's `make gds` took 5.6 hours, and run
  35's sign-off run took 247 minutes.
- `make handoff-views` with the fix of commit `90bde23` (the SDC's call
  sites compared by normalized path) has not run.
- The abstracts under `abstract/`, the integration datasheet's tables
  and the release notes describe run 35.
- One CI rehearsal of `e0ec090` from a clean clone, beside a layout run,
  failed inside sign-off's own bench build (a precompiled header found
  invalid) and mutants check (a proof file missing); the next rehearsal of
  the same commit passed.
- `make formal`: its unbounded proof of allocations held back past O3
  with the bank chosen at O0 times out after 4,000 s, which counts as a
  failure; the same property holds for 20 cycles from reset in the
  bounded task, and the other nine tasks and the ten broken-copy runs
  give their expected results (3.0 hours in all, on the RTL of
  `ac441c1`).
- Each output gets one clock-to-output in the timing models, the latest,
  so the models' earliest output is later than the block's (by up to
  313.2 ps at SS on run 35's views), which a top's hold check would
  trust.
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
  placement figures come from the full settings.
- `make check-layout` holds the port registers to 30 ps of their own mean
  and the SRAM clock buffers' inputs to 60 ps, tighter than sign-off; it
  failed on both on run 35.
- DRC judges only the windows that sign-off draws; a whole-die DRC has
  not run.
- `flow/clock_common.tcl` and `scripts/check_layout.tcl` each hold a copy
  of the port-register walk.
