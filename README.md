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

![Layout after the clock-tree stage, run 09](runs/run09_cts.png)

**Status: not signed off.** The design is placed within 5% of the 941 ps
period and has been through the clock-tree stage with setup and hold
repair (run 09). Its global routing did not clear a small overflow
beside the receive buffer's macro pairs, and its rerun with ten passes
was still in global routing when these figures were taken; detailed
routing, GDS and the whole sign-off run are not done. See "Open" below.

## Targets and results

Bench figures are from commit `6776988` (the sign-off tool's bench check,
run on that commit). Placement and clock-tree figures are from run 09 on
commit `327a327`'s RTL with the flow of this commit, functional mode,
slow corner. The run named in each row made the figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Inbound throughput | >= 272 Gb/s | 272.05 Gb/s | bench `test=workload` |
| Outbound throughput | >= 272 Gb/s | 272.05 Gb/s | bench `test=workload` |
| Link to mesh latency, uncontended | <= 7 cycles | 7 | bench `test=latency` |
| Quarantine of 1,024 busy entries | <= 2,400 cycles | 2,058 | bench `test=quarantine` |
| Healthy share of RSP slots during quarantine | >= 50% | 50.2% | bench `test=quarantine` |
| Core clock at SS 0.63 V 100 C, OCV | 941 ps | -21.3 ps worst slack after global placement (5% allows -47); -33.8 ps after the tree and repair, placement parasitics | run 09 |
| Hold at SS and FF | >= 0 | +4.1 ps after the tree and repair, placement parasitics | run 09 |
| SLVT share of cells | <= 28% | 7.1% after the tree | run 09 |
| Utilization | 53% | 50.3% placed, 54.3% after the tree (cells, taps and macros) | run 09 |
| Outline | 1.6:1, long axis east-west | 313.3 x 197.4 um die, core 308.9 x 193.1 um (1.60:1) | run 09 |
| Cells | about 50,000 planned, 150,000 for the size check | 146,630 after synthesis, 154,579 placed, 174,780 after the tree (`RANGES` = 16) | run 09 |
| Clock insertion delay and skew, clk, SS | | 472 to 650 ps (mean 550) after the tree | run 09 |
| Port registers within 30 ps of the mean arrival | 30 ps | not met: 292 of 6,246 outside at SS, worst +60 ps | run 09 |
| Clock-pin slew at typical | <= 60 ps | not met: 278.6 ps behind `mesh_rx` clock gates | run 09 |
| Scan chains | 16, reg_clk alone | 16 chains shift through in simulation (2,082 to 2,083 flops, 87 on reg_clk) | run 03 netlist |
| Routing, IR drop, DRC, LVS, GDS layers | see doc/plan.rst | not measured: not routed to the end | none |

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
empty HOME took 22 minutes on this machine at commit `6776988`, beside
a routing run.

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

## Open

- Detailed routing, GDS and the whole sign-off run in both modes have not
  been done, so power, IR drop, DRC, LVS, antennas and routed timing are
  not measured; `make signoff` has not been run to its end, and
  `check-gds` has passed no real GDS yet. signoff/pending lists each
  check. Run 09's global routing still had an overflow of 17 to 70 after
  thirty extra passes, all beside the receive buffer's north-west macro
  pairs, whose backs stand only 3 um apart; the flow now stops after ten
  passes and leaves the rest to the detailed router.
- Clock tree: 292 of the 6,246 clk port registers lie more than 30 ps
  from the mean arrival at SS (worst +60 ps), and leaf buffers behind
  `ICGx1` clock gates see up to 278.6 ps of slew (60 ps allowed at
  typical). The branches still spread from 507 to 599 ps after balancing,
  because late branches are not made earlier.
- RTL freeze is not declared: routed timing has not yet confirmed the
  RTL.
- Size: 146,630 cells at `RANGES` = 16 against a planned 50,000, under
  the 150,000 of the size check. The trackers take most of them.
- Error share with data-bearing healthy responses: the 2,400-cycle bound
  holds with header-only healthy responses only (design review R17; the
  bench measured 3,916 cycles with two-data-flit snoop responses).
- The flow's shift-mode check leaves out unconstrained endpoints, because
  OpenSTA passes no clock through a gate held open by `scan_en`; the early
  sign-off run judges that mode instead.
- The scan shift simulation runs both clocks in phase, so it would not
  notice a `reg_clk` chain flop clocked by `clk`; it has run on a placed
  netlist only, not on a final one.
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
