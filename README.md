# I/O coherency unit

The I/O coherency unit (`iocu`) orders every I/O write to shareable memory in a
quad-cluster SoC. It takes ACE5-Lite writes from the I/O fabric, looks
shareable ones up in a snoop filter of four banks of 256 sets by 16 ways,
writes every line to memory over a 256-bit AXI4 port and, where a cluster holds
the line, pushes the written bytes into that cluster over one of four
credit-based update ports. The clusters report allocations, evictions and
upgrades on four report channels, and a single tracker orders writes and
reports in arrival order. The block is implemented flat in ASAP7 at 1.0 GHz,
with 54,548 cells at synthesis and 17 SRAM macros (eight `fakeram7_256x256` for
the filter and nine `fakeregfile_64x64` for the merge buffer). Two revisions
ship: the base revision, and the ECO revision with a wide-share fallback that
one configuration bit enables.

![routed layout](runs/route.png)

The picture and `runs/congestion.png` come from run 023, `make signoff` from a
clean clone of commit 063b5c3.

## Targets and results

The RTL is frozen at commit 7578759 (doc/plan.rst, RTL freeze). Neither
revision is signed off. Timing and power figures that pass through the SRAMs
rest on their typical-only views, with a 10% derate, and are estimates.

Base revision. Unless a row says otherwise, each figure comes from run 023,
`make signoff SIGNOFF_RECORD=1` from a clean clone of commit 063b5c3
(`runs/023_release_signoff.rst`).

| target (from the specification) | measured | run |
|---|---|---|
| 1.0 GHz at SS, 0.63 V, 100 C (setup, 5% OCV, 30 ps uncertainty) | WNS -1.1 ps at SS in `func` (3 of 34,649 endpoints, -3 ps in all, on the report path into the tracker's compare registers); +112 ps at TT, +172 ps at FF; `shift` +362 ps at SS. Open | 023, estimate (SRAM views) |
| hold at SS and FF, 8 ps uncertainty | +34.5 ps at SS, +22.6 ps at TT, +9.2 ps at FF, both modes | 023 |
| port registers within 30 ps of the mean clock arrival | 20.0 ps at SS (0 of 4,064 port registers over); tree skew 46 ps, mean insertion delay 308 ps at SS | 023 |
| throughput: one 64-byte line every two cycles | 2.00 cycles per line | 023 (bench `+test=workload`) |
| last W beat to first update beat: at most 10 cycles | 8 cycles | 023 (bench `+test=latency`) |
| tracker entries 12 to 24, size nearest 50,000 cells | 12 entries, 54,548 cells at synthesis (frozen RTL) | `make synth` at 7578759 |
| near-square outline at 56% starting utilization | die 193.644 x 222.480 um (43,081.9 um2, the locked goal is at most 43,100), core 189.324 x 218.160 um, 55.9%, long side 1.15 times the short | 023 (own floorplan and target checks) |
| SLVT at most 25% of cells | 3.7% (2,624 of 71,771 cells) | 023 (own target check) |
| 16 scan chains within 5% of each other | 973 and 974 flops, threaded leaf by leaf after the clock tree, a pattern through every chain of the final netlist intact | 023 (own scan check) |
| M1-M7 for signals, M8-M9 for power | signals on M2-M7; a mesh of M8 and M9 straps | 023 (sign-off routing and grid) |
| static IR drop within 3% per rail, 6 mW a filter SRAM, 1.5 mW a merge SRAM | 13.7% on VDD, 11.6% on VSS (worst at the merge macros). Open after three attempts; the best grid tried read 8.4% (run 019) | 023, estimate (SRAM views) |
| slew, capacitance, fanout, a buffer at each port | 8 pins over the 320 ps slew limit at SS (worst 357.7 ps). Open. Capacitance met; every port meets a buffer first | 023 |
| routing, DRC, LVS | 0 router violations, 0 DRC markers beyond the stock blocks', LVS clean | 023 |
| power on the workload | 153.4 mW at TT, 133.8 mW of it in the SRAMs | 023, estimate (SRAM views) |
| routed netlist equal to the RTL | proved (sign-off equiv and rtl) | 023 |
| no control output unknown after reset | final netlist clean in the four-state simulation | 023 (own reset check) |
| coverage: 90% of lines and branches | 100% and 100%, one exclusion with its reason | 023, and the CI dry run at 812a380 |
| mutants: 26 of 30, and 14 of 20 in control logic | 26 of 30, 19 of 20; two survivors answered by formal checks, one proved equal, two open | 023; `make mutant-proofs` at 418f2b8 |
| protocol model-checked before the RTL | both models pass, and their ECO variants; 21 mutations fail as expected | `make model` at 8a58824 |
| ordering under random traffic | 14 of 40 random seeds fail, 12 on a victim's invalidate sent ahead of an earlier message. Open | `bench-seeds` at 3cdd3b5 |

ECO revision (wide-share fallback). Its RTL, bench and documents are patches
in `eco/`, and its layout is a scripted ECO on the base's routed database.

| target | measured | run |
|---|---|---|
| with FILTER_CONTROL bit 1 clear, behaves as the base | the ten base runs of the ECO's sign-off list pass on the patched RTL with `+eco`, and all twelve in the bench's own ECO list | CI dry run at 812a380 (`make ci-eco`); `bench-eco` on the patches of d9d51b8 |
| fallback: 3 or 4 holders invalidated, memory write after their inv_done | `+test=wide_share` passes (B response 36 cycles after the last W beat); `+test=wide_share_races` passes its fallback checks and then fails on the base's ordering fault at cycle 5009. Open | CI dry run at 812a380; `bench-eco` at d9d51b8 |
| throughput and latency with the bit set | 4.54 cycles a line, 12 cycles to the first update beat: both miss (review findings E1, E2). Open | `bench-eco` at d9d51b8 (`workload_wide`, `wide_share`) |
| protocol model-checked | both ECO variants pass, 21 mutations fail as expected | `make model` at 8a58824 |
| about 60 gates and two flops | 54,488 cells at synthesis against the base's 54,548, with two registers more (15,587); synthesis restructures the tracker around the change, and 12 ps of slack by its estimate against 29 | 024 (`make eco-synth` at 7f77eec) |
| ECO on the routed database, at most 300 cells added or moved | 235 added (2 flops), 0 moved; frozen and routing checks pass, scan and reset checks pass; equivalence fails on 1,122 registers and setup misses by 240 ps on the global routes. Open | 024, on the base of run 023 |
| sign-off of the ECO revision on the base's rebuilt database | frozen, equiv and routing only: equiv fails; the rest not run | 024 |

## Status

Closed:

* The grid is a mesh of M8 and M9 straps (doc/plan.rst, Power grid and IR
  drop): the M8 straps lie between the rails and between the macros' supply
  lines, where the stacks to M9 keep their pads. The drop fell from 33%
  (run 015) to 13.7% (run 023).
* Every port meets a buffer placed before the timed placement, the pin nets
  are kept from repair, and slew is repaired again after setup repair: no
  port is bare, and only 8 pins remain over the slew limit.
* The scan chains are threaded leaf by leaf after the clock tree, which cut
  the hold buffers from 7,736 (run 015) to 4,748 (run 023).
* The mask macro faces a 6.2 um channel, so the first global route overflows
  on 25 gcell edges instead of 72 (runs 023 and 018), and detailed routing
  closes with no violation. 24 edges remain after global-route repair, which
  detailed routing closes; that is listed as open.
* The whole sign-off of the base (run 023) passes every check but slack,
  electrical and ir, whose misses stand in `signoff/pending`. Routing, DRC,
  LVS, equivalence of the routed netlist, hold, clocks and coverage pass. The
  hand-off views of the base were built from that layout.
* The ECO revision is specified, reviewed (doc/design_review.rst, E1 to E9)
  and patched in `eco/`, its bench runs pass on the patched RTL in CI up to
  the base's ordering fault, and both protocol models check its fallback.
* The surviving mutants have formal answers where a bench run cannot reach
  them (doc/plan.rst, Mutants that the bench does not catch).

Open:

* Setup misses by 1.1 ps on the report path from `rpt1_valid` into the
  tracker's compare registers. The path crosses half the die into a
  one-cycle decision, and its slack has moved by 30 ps with each placement of
  the centre band (runs 018, 019, 021). Taking the look-ahead from the
  intake's registers is an RTL change for the next revision.
* 8 pins exceed the slew limit by up to 12% after extraction (run 023).
* Static IR drop is 13.7% on VDD and 11.6% on VSS against 3%, after three
  attempts (runs 008, 018, 019). The merge macros' one-cut stacks and the M8
  straps that stop at the macro grids are the causes.
* The ordering fault that random seeds show (doc/plan.rst, Known ordering
  fault): a fix of 17 cells was tried on a copy of the RTL and waits for the
  next revision with the bench's correction.
* The ECO stage does not pass: on the base of run 023 its patch (235 cells,
  none moved) routes clean and keeps the frozen items, but fails equivalence
  on 1,122 registers and misses setup by 240 ps, because the base netlist lost
  the dormant invalidate path of write entries (runs 022 and 024, review E4).
  The ECO revision therefore has no layout that passes, no views and no whole
  sign-off, and its fallback misses the latency and throughput targets with
  the bit set (E1, E2).
* Surviving mutants 29 and 100 have no proof. The protocol models leave out
  three or four holders, clearing the enable in mid-traffic and parity errors
  (model/README.rst).

Release 1.0 is not made. The release run of the sign-off command allows
nothing open, and the base has three open checks while the ECO revision has
no layout. The hand-off views of the base (`make views`: GDS, LEF, Liberty and
SPEF at SS, TT and FF, netlist, SDC of both modes) were built from the layout
of run 023 in ten minutes. The figures above come from commit 063b5c3. The
commits after it change documents, records, the pending list and the tools'
README, and mend the ECO's synthesis rule, on which run 024 ran (7f77eec).

## Sign-off

The project's sign-off is the installed `signoff` command, configured in
`signoff/iocu.toml` (base) and `signoff/iocu_eco.toml` (ECO revision, with a
frozen table on the base's final layout), both with the locked limits in
`signoff/iocu.limits.toml` and the supply feed points in
`signoff/iocu_power.toml`. Only SIGNOFF PASS is signed off, and
`signoff/pending` lists every miss with its figure and cause. `make signoff`
rebuilds the base from the checkout to GDS, then the ECO on that database, and
runs the command and the project's own checks on both. The own checks cover
targets that the command does not measure:

| own check | what it holds | make target |
|---|---|---|
| scan shift | a pattern shifted through each of the 16 chains of the final netlist comes out intact | `check-scan-final`, `eco-check-scan` |
| reset | a four-state simulation of the final netlist: no control output unknown after reset | `check-reset-final`, `eco-check-reset` |
| floorplan | outline, utilization, keep-outs, pin sides and layers, macro places and orientation, chains, the change's room | `check-floorplan-final` |
| targets | SLVT share at most 25%, starting utilization 56%, near-square outline, 16 chains within 5% | `check-targets` |
| clock | port registers of every edge within 30 ps of the mean arrival, skew and insertion delay, from the clock tree stage | `check-clock` |
| feed points | the committed feed points are those of the built grid | `check-power-sources` |
| random seeds | random traffic over 40 seeds beyond the bench list's two | `make -f tb/Makefile.inc bench-seeds` |
| surviving mutants | formal checks behind the mutants that no bench run reaches | `make mutant-proofs` |

Each own check has a pytest case, or a run on a mutation, that shows it
failing on a bad input.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM models |
| `tb/` | the self-checking testbench |
| `model/` | the Murphi protocol models (`make model`) and the Python reference model |
| `eco/` | the ECO revision's RTL, bench, reference model and document patches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, fill, ECO, GDS, views and picture scripts |
| `tools/` | everything that names the in-house synthesis, layout, simulation and equivalence tools, and their versions |
| `scripts/` | the project's own checks, the ECO patch finder, and the feed-point and congestion map generators |
| `signoff/` | sign-off configurations, locked limits, feed points and the pending list |
| `runs/` | the run table, run records, the routed picture and the congestion map |
| `doc/` | the plan (specification), the interface specification, the design review and integration notes |
| `tests/` | Python tests of the reference model, the ECO patch finder and the project's own checks; inputs in `tests/cases/` |

## Building and testing

The project needs the installed `signoff` command, the four in-house tools
named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Yosys with
SymbiYosys (for `make mutant-proofs`), rumur (for `make model`), Python 3 with
pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage checks, the ECO revision's design and bench, synthesis, floorplan, scan and global placement, equivalence of the placed netlist, early sign-off of the placed DEF, the floorplan, target, feed-point, scan and reset checks, and the Python tests |
| `make signoff` | both revisions from the checkout to GDS, the whole sign-off runs into `build/signoff/iocu` and `build/signoff/iocu_eco`, and the own checks into `build/signoff/own` and `own_eco` (`SIGNOFF_RECORD=1` renews `runs/signoff.csv`) |
| `make` | the hand-off views of both revisions: `build/views/` and `build/views/eco/` hold the GDS, LEF abstract, Liberty and SPEF at SS, TT and FF (one session a corner), the netlist and the SDC of both modes |
| `make eco` | the ECO revision: patched sources, their synthesis and the ECO stage on the base's final database, into `build/eco/` |
| `make synth` | synthesis at SS into `build/synth/iocu.v` |
| `make floorplan`, `place`, `cts`, `route`, `final`, `gds` | the layout stages into `build/layout/`, each redone when the content of its inputs changes |
| `make congestion` | the congestion map of the routing stage's global route |
| `make equivalence`, `make equivalence-layout`, `make eco-equivalence` | equivalence of the synthesized, placed or ECO netlist with its RTL |
| `make model` | the two Murphi models, their ECO variants and 21 mutations (outside CI, about 20 minutes) |
| `make mutant-proofs` | the formal checks behind the surviving mutants (outside CI, about 3 minutes) |
| `make -f tb/Makefile.inc bench-local`, `bench-seeds` | the twelve bench runs, or random traffic over 40 seeds, in Verilator outside the sign-off command |
