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

![Routed layout, run 10](runs/run10_final.png)

**Status: not signed off.** Run 10 took the design to GDS for the first
time: run 09's clock-tree database, routed with six violations left by the
detailed router, then every sign-off check, run in six groups side by
side. Logic, layout and deck checks pass: the bench and coverage,
mutants, gate simulation of both netlists, equivalence, RTL match,
structure, crossings, placement, macros, power grid, antennas, power, DRC
(on the tool's sample of 128 of 640 windows) and LVS. Open: routed setup
(-293 ps) and hold (-133 ps), slew on 1,767 data pins, static IR drop
(8.2% against 3%), clock-pin slew and port-register skew. See "Open"
below.

## Targets and results

Bench figures are from the sign-off tool's bench check in run 10's
function group (commit `327a327`'s RTL, equal to this commit's by the
proof recorded with commit `6776988`). Routed figures are from run 10:
run 09's placement and tree (commit `2147e66`'s flow) routed with the
routing settings of commit `21c9be2`, and judged by `signoff` at commit
`21c9be2`'s configuration with the `[[allow]]` entry for `reg_addr[1:0]`
added for the structure check. Placement and tree figures are from run 09,
or run 11 where named (this commit's RTL and flow). The run named in each
row made the figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Inbound throughput | >= 272 Gb/s | 272.05 Gb/s | run 10, bench `test=workload` |
| Outbound throughput | >= 272 Gb/s | 272.05 Gb/s | run 10, bench `test=workload` |
| Link to mesh latency, uncontended | <= 7 cycles | 7 | run 10, bench `test=latency` |
| Quarantine of 1,024 busy entries | <= 2,400 cycles | 2,058 | run 10, bench `test=quarantine` |
| Healthy share of RSP slots during quarantine | >= 50% | 50.2% | run 10, bench `test=quarantine` |
| Core clock at SS 0.63 V 100 C, OCV | 941 ps | not met: -293.4 ps routed, extracted (4,337 endpoints); -21.3 ps after global placement (5% allows -47), -33.8 ps after the tree with placement parasitics | run 10, run 09 |
| Hold at SS, TT and FF | >= 0 | not met: -107.1 / -121.9 / -132.5 ps routed (399 / 588 / 1,004 endpoints) | run 10 |
| Slew, capacitance | Liberty | not met: 1,767 pins over 320 ps at SS (worst 695 ps); one pin 2 fF over | run 10 |
| Static IR drop | <= 3% | not met: 8.15% VDD, 8.19% VSS at the north-west receive-buffer SRAM | run 10 |
| SLVT share of cells | <= 28% | 7.1% | run 10 (`make check-layout`) |
| Utilization | 53% | 54.3% routed (cells, taps and macros over the core) | run 10 (`make check-layout`) |
| Outline | 1.6:1, long axis east-west | 313.3 x 197.4 um die, core 308.9 x 193.1 um (1.60:1) | run 09 |
| Cells | about 50,000 planned, 150,000 for the size check | 146,630 after synthesis (size check passes), 174,780 routed without fillers (`RANGES` = 16) | run 10 |
| Clock insertion delay and skew, clk, SS | | 472 to 650 ps (mean 550) with placement parasitics; run 11: 427 to 655 ps (mean 491) | run 09, run 11 |
| Port registers within 30 ps of the mean arrival | 30 ps | not met: 292 of 6,246 outside at SS, worst +60 ps (run 11: 403, +117 ps) | run 09, run 11 |
| Clock-pin slew at typical | <= 60 ps | not met: 278.6 ps (run 11: 255.7 ps), placement parasitics | run 09, run 11 |
| Detailed routing | no violation | 6 left after 20 passes (M2 end-of-line, M3 spacing to VSS), the same 6 in sign-off's routing check | run 10 |
| Power at the workload | | 92.8 mW (sign-off's figure; SRAMs as stated in the power settings) | run 10 |
| DRC, LVS | clean | pass (DRC on 128 of 640 windows drawn by the tool) | run 10 |
| Scan chains | 16, reg_clk alone | 16 chains shift through the routed netlist (2,280 to 2,281 flops, 87 on reg_clk), 4,662 cycles | run 10 (`scripts/scan_shift.sh`) |
| GDS layers | M1 to M7 only | no shape on M8, M9, V7 or V8 | run 10 (`make check-gds`) |

## Test command

    make ci

`make ci` runs, side by side, the sign-off tool on the sources
(`signoff run signoff/naseberry_liq.toml --only lock,design,bench,coverage,mutants`),
the four-state reset check (`scripts/xcheck.sh`, with its negative case),
and the flow through global placement with its checks (constraints that
match nothing, unconstrained endpoints, macros, supplies, floorplan and scan
targets, with a negative case, and the feed points against
`signoff/naseberry_liq.power.toml`); then `signoff run --early` on the
placed database. `.ci/run` calls it; a run from a clean clone with an
empty HOME took 18 minutes on this machine at commit `1396426`, beside
two sign-off checks still running.

## Tools

The project needs the machine's installed tools: `signoff` (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
and the ASAP7 kit. `make model` also needs the Debian package `rumur`,
which it installs when missing.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model, self-checking bench, macro and clock-gate models, X check |
| `model/` | Murphi models of the tracker protocol and bank pipeline (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/`, `Makefile` | reduced-stack set-up, floorplan, pins, power grid, placement, clock, route and ECO scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |

## Closed

- Specification, interface and review table (R1 to R19).
- Protocol models: both pass; each of six mechanisms, switched off, fails
  as expected (`make model`).
- RTL of every unit at full size. The bench's twelve runs pass on it,
  coverage is 100% of lines and branches, and one mutant survives
  (`signoff --only lock,design,bench,coverage,mutants` at commit `327a327`).
- Placed timing within 5% of the period: -21.3 ps worst slack and
  -0.8 ns total after global placement at SS (runs/run09.rst).
- Reduced-stack technology, constraints for both modes, floorplan, pins,
  power grid (M6 straps 9.7% and M7 15.6% of tracks), scan-flop swap,
  16 chains stitched by placement with the flops of each clock gate kept
  together, and global placement scripts.
- Clock-tree stage (`flow/pre_clock.tcl`, `flow/balance.tcl`,
  `flow/clock.tcl`, `flow/scan_hold.tcl`): the SRAM clock pins come off
  the tree and get a buffer each, early branches are delayed toward the
  arrival of 85% of the registers, the SDC is read again with the tree
  built, setup is repaired for at most 200 iterations, the scan hops get
  hold cells in batches, and hold repair takes the rest (run 09).
- The project's own checks, each with a negative case: the four-state
  reset check (`make xcheck`), the scan shift simulation through every
  chain (`make scan-shift`, `make scan-shift-negative`), the layout check
  of SLVT share, utilization, pins, clock insertion delay, skew, port
  registers and clock-pin slew (`make check-layout`, run on run 09's
  clock-tree database), and the GDS layer check (`make check-gds`).
- The M7 feed points reach sign-off as power sources through
  `signoff/naseberry_liq.power.toml`, which the floorplan writes and CI
  compares.
- Routing to GDS (run 10): the tree's non-default rule comes off before
  global routing, ten global passes leave the rest to the detailed router
  (38 overflow), twenty detailed passes left 6 violations, then fill and
  GDS (`make gds`). On that layout, in run 10's six sign-off groups, these
  checks passed: lock, design, bench, coverage, mutants, gate simulation
  of the synthesized and final netlists, size, equivalence, RTL match,
  structure (after the `reg_addr[1:0]` entry, run alone), crossings,
  placement, macros, grid, antennas (the kit has no antenna rules), power,
  DRC on the sampled windows, LVS (metal traced to cell pins: the kit has
  no LVS deck), corners and parasitics. This is a single flat level, so
  its own timing is the flat timing.
- On the routed layout the project's own checks ran: `make check-gds`
  passes, and the scan shift simulation passes through all 16 chains of
  the final netlist.

## Open

- Routed timing (run 10, extracted, no repair after global routing):
  setup -293.4 ps at SS in `func`, on the tracker search
  (`offset_below_q` to `cand_onehot_q`), 4,337 endpoints; output setup
  -37.7 ps; hold -107 to -133 ps at every corner in both modes, worst
  between the `link_tx` O3 and O4 registers, whose capture clock passes a
  BUFx12 net with 85 fF and a 157 ps leaf stage. The tree stage had
  estimated -33.8 ps and +4.1 ps with placement parasitics, so the flow's
  estimate misses the routed figures by far; the next step is timing
  repair on global-route parasitics and an ECO stage on the routed
  database.
- Slew: 1,767 data pins over Liberty's 320 ps at SS (worst 695 ps, tracker
  `posted[36]` D pins) and one pin 2 fF over its capacitance limit.
- Static IR drop 8.15% on VDD and 8.19% on VSS against 3%, worst at the
  receive buffer's north-west SRAM (`rx_buffer.slice[0]`), in the
  north-west corner of the core. The cause is not yet read.
- Clock tree: 292 of the 6,246 clk port registers lie more than 30 ps
  from the mean arrival at SS (worst +60 ps), and clock pins see up to
  278.6 ps of slew at typical (60 ps allowed), all with placement
  parasitics (`make check-layout` does not read extracted parasitics; the
  timing group's own clock check had not finished when this was written).
  Run 11 (this commit's flow) centres and resizes the tree buffers: mean
  insertion 491 ps (550 before), worst slew 255.7 ps, but 403 port
  registers outside 30 ps; the slew that is left sits behind `ICGx1`
  gates, on far leaf registers and on wide branch nets (runs/run11.rst).
- Detailed routing left 6 violations (M2 end-of-line and keep-out, M3
  spacing to VSS), which sign-off's routing check finds as well; run 11's placement is routed globally only (overflow 40), its
  detailed routing was stopped for memory.
- No whole sign-off run with `--record` yet: run 10 ran every check, but
  in six groups with `--only`, so runs/signoff.csv is not written and the
  goals check (which needs the bench's figures in the same run) errs when
  run in its group alone. The timing group's clock, SDC, constraint and
  exception checks on the routed layout had not finished when this was
  written (the early run in CI passes the last three on the placed
  database).
- RTL freeze is not declared: the routed setup miss sits in the tracker
  search, and it is not yet known whether repair after routing closes it
  or the RTL must change again.
- Size: 146,630 cells at `RANGES` = 16 against a planned 50,000, under
  the 150,000 of the size check. The trackers take most of them.
- Error share with data-bearing healthy responses: the 2,400-cycle bound
  holds with header-only healthy responses only (design review R17; the
  bench measured 3,916 cycles with two-data-flit snoop responses).
- The flow's shift-mode check leaves out unconstrained endpoints, because
  OpenSTA passes no clock through a gate held open by `scan_en`; the early
  sign-off run judges that mode instead.
- The scan shift simulation runs both clocks in phase, so it would not
  notice a `reg_clk` chain flop clocked by `clk`.
- The east interface has no single port registers: `mesh_tx_flit` comes
  from a 2:1 select after the class output registers, and `mesh_rx_flit`
  feeds the queue slots directly.
- The chains have no lockup latches; each chain holds one clock.
- The scan hold cells (HB4xp67) are outside the cells that synthesis and
  repair may use; they are placed by the clock stage's own script.
- CI places without timing or routability feedback, to fit its time; the
  placement figures above come from the full settings.
- Mutants: one survives (`ready_taken` in `liq_tracker`, an order-depth
  term that the ports do not reach).
