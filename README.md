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

![Placed layout, run 01](runs/run01_placed.png)

**Status: not signed off.** The design is placed but not routed, and
placed timing misses 941 ps by 407 ps (run 01). See "Open" below.

## Targets and results

Figures are from commit `37c1392` unless a row says otherwise; the run
named in each row made the figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Inbound throughput | >= 272 Gb/s | 272.05 Gb/s | bench `test=workload` |
| Outbound throughput | >= 272 Gb/s | 272.05 Gb/s | bench `test=workload` |
| Link to mesh latency, uncontended | <= 7 cycles | 7 | bench `test=latency` |
| Quarantine of 1,024 busy entries | <= 2,400 cycles | 2,058 | bench `test=quarantine` |
| Healthy share of RSP slots during quarantine | >= 50% | 50.2% | bench `test=quarantine` |
| Core clock at SS 0.63 V 100 C, OCV | 941 ps | -407.3 ps worst slack after global placement | run 01 (`RANGES` = 32) |
| Hold at SS and FF | >= 0 | +11.4 / -8.5 ps after global placement | run 01 |
| SLVT share of cells | <= 28% | 9.4% | run 01 |
| Utilization at start | 53% | 52.4% floorplan, 54.6% placed | run 01 |
| Outline | 1.6:1, long axis east-west | 306.3 x 193.1 um (1.59:1) | run 01 |
| Cells | about 50,000 planned | 170,427 after synthesis | run 01 |
| Routing, pins, straps, IR drop, GDS layers | see doc/plan.rst | not measured: not routed | none |

## Test command

    make ci

`make ci` runs, side by side, the sign-off tool on the sources
(`signoff run signoff/naseberry_liq.toml --only lock,design,bench,coverage,mutants`),
the four-state reset check (`scripts/xcheck.sh`, with its negative case),
and the flow through global placement with its checks (constraints that
match nothing, unconstrained endpoints, macros, supplies, floorplan and scan
targets, with a negative case); then `signoff run --early` on the placed
database. `.ci/run` calls it.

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

- Specification, interface and review table (R1 to R17).
- Protocol models: both pass; each of six mechanisms, switched off, fails
  as expected (`make model`).
- RTL of every unit at full size; the bench's twelve runs pass on it
  (`signoff --only lock,design,bench`: PASS), and coverage passes.
- Reduced-stack technology, constraints for both modes, floorplan, pins,
  power grid and placement scripts; `signoff --early` passes on the
  floorplan.

## Open

- Size: 170,427 cells at `RANGES` = 32 against a planned 50,000 (limit
  150,000 for the synthesized netlist). The trackers take about 100,000.
  `RANGES` is now 16.
- Placed timing: -407 ps in the request tracker's commit path (run 01).
  The fix needs a registered commit with a bypass; see runs/run01.rst.
- Mutants: 25 of 30 caught in the first draw, one short of the bar.
- Clock tree, routing, GDS, power, IR drop, DRC, LVS and the whole
  sign-off run have not been done.
- Error share with data-bearing healthy responses: the 2,400-cycle bound
  holds with header-only healthy responses only (design review R17).
