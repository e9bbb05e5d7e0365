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

![Placed layout, run 03](runs/run03_placed.png)

**Status: not signed off.** The design is placed but not routed, and
placed timing misses 941 ps by 207 ps (run 03). See "Open" below.

## Targets and results

Bench figures are from commit `83eeca0` (the sign-off tool's bench
check); placement figures are from run 03 on commit `eb1c266`, functional
mode, slow corner, before the clock tree. The run named in each row made
the figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Inbound throughput | >= 272 Gb/s | 272.05 Gb/s | bench `test=workload` |
| Outbound throughput | >= 272 Gb/s | 272.05 Gb/s | bench `test=workload` |
| Link to mesh latency, uncontended | <= 7 cycles | 7 | bench `test=latency` |
| Quarantine of 1,024 busy entries | <= 2,400 cycles | 2,058 | bench `test=quarantine` |
| Healthy share of RSP slots during quarantine | >= 50% | 50.2% | bench `test=quarantine` |
| Core clock at SS 0.63 V 100 C, OCV | 941 ps | -207.1 ps worst slack after global placement (5% allows -47) | run 03 |
| Hold at SS and FF | >= 0 | +11.1 / -8.4 ps after global placement | run 03 |
| SLVT share of cells | <= 28% | 5.9% | run 03 |
| Utilization at start | 53% | 52.4% floorplan, 55.4% placed | run 03 |
| Outline | 1.6:1, long axis east-west | 295.3 x 186.3 um (1.58:1) | run 03 |
| Cells | about 50,000 planned | 148,135 after synthesis, 156,821 placed (`RANGES` = 16) | runs 02, 03 |
| Routing, pins, straps, IR drop, GDS layers | see doc/plan.rst | not measured: not routed | none |

## Test command

    make ci

`make ci` runs, side by side, the sign-off tool on the sources
(`signoff run signoff/naseberry_liq.toml --only lock,design,bench,coverage,mutants`),
the four-state reset check (`scripts/xcheck.sh`, with its negative case),
and the flow through global placement with its checks (constraints that
match nothing, unconstrained endpoints, macros, supplies, floorplan and scan
targets, with a negative case); then `signoff run --early` on the placed
database. `.ci/run` calls it; a run from a clean clone with an empty
HOME took 24 minutes on this machine at commit `dd12acb`.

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
  coverage is 100% of lines and branches, and mutants are caught 29 of 30
  (all) and 19 of 20 (control) (`signoff --only lock,design,bench,coverage,mutants`).
- Reduced-stack technology, constraints for both modes, floorplan, pins,
  power grid (M6 straps 9.6% and M7 15.3% of tracks), scan-flop swap,
  16 chains stitched by placement and global placement scripts; `signoff --early` passes on the placed database of
  run 03.

## Open

- Placed timing: -207.1 ps in `func` at SS after global placement, in
  the request tracker's `unsent_any`, the inbound I5 class decode and the
  O0 issue mux (runs/run03.rst). The target is within 5% of the period.
- Size: 148,135 cells at `RANGES` = 16 against a planned 50,000, just
  under the 150,000 of the size check. The trackers take about 100,000;
  a restructure of their state that saved about 23,000 cells in unit
  synthesis missed timing and was not taken.
- Clock tree, routing, GDS, power, IR drop, DRC, LVS and the whole
  sign-off run have not been done; signoff/pending lists each check.
- Error share with data-bearing healthy responses: the 2,400-cycle bound
  holds with header-only healthy responses only (design review R17; the
  bench measured 3,916 cycles with two-data-flit snoop responses).
- The flow's shift-mode check leaves out unconstrained endpoints, because
  OpenSTA passes no clock through a gate held open by `scan_en`; the early
  sign-off run judges that mode instead.
- No scan shift simulation through the chains and no RTL freeze yet.
- The east interface has no single port registers: `mesh_tx_flit` comes
  from a 2:1 select after the class output registers, and `mesh_rx_flit`
  feeds the queue slots directly, so the east strip holds almost no cells
  and port skew on that edge is not yet designed for.
- The clock tree stage is only partly tried: SRAM clock pins are not yet
  separated from the register tree, and the chains have no lockup latches.
- CI places without timing or routability feedback, to fit its time; the
  placement figures above come from the full settings.
- Two mutants survive that no port test reaches: a reservation-depth
  case that needs four outstanding reservations (the design never has
  more than three), and a clock-gate enable that reloads unchanged values.
