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
the filter and nine `fakeregfile_64x64` for the merge buffer).

![routed layout](runs/route.png)

The picture and `runs/congestion.png` come from a build of commit f208ae5 whose
stage figures equal those of run 015.

## Targets and results

The RTL is frozen at commit 7578759 (doc/plan.rst, RTL freeze). Unless a row
says otherwise, each figure comes from run 015, `make signoff` from a clean
clone of commit f208ae5 (`runs/015_signoff.rst`). Timing and power figures that
pass through the SRAMs rest on their typical-only views, with a 10% derate, and
are estimates.

| target (from the specification) | measured | run |
|---|---|---|
| 1.0 GHz at SS, 0.63 V, 100 C (setup, 5% OCV, 30 ps uncertainty) | WNS -3.9 ps at SS in `func` (11 of 34,649 endpoints, -33 ps in all); +114 ps at TT, +174 ps at FF; `shift` +376 ps at SS. Open | 015, estimate (SRAM views) |
| hold at SS and FF, 8 ps uncertainty | +23.4 ps at SS, +13.5 ps at TT, +5.5 ps at FF, both modes | 015 |
| port registers within 30 ps of the mean clock arrival | 23.9 ps (sign-off clocks check); 12.2 ps at most on any edge at the clock tree stage | 015 |
| throughput: one 64-byte line every two cycles | 2.00 cycles per line | 015 (bench `+test=workload`) |
| last W beat to first update beat: at most 10 cycles | 8 cycles | 015 (bench `+test=latency`) |
| tracker entries 12 to 24, size nearest 50,000 cells | 12 entries, 54,548 cells at synthesis (frozen RTL) | `make synth` at 7578759 |
| near-square outline at 56% starting utilization | die 193.644 x 222.480 um (43,081.9 um2), core 189.324 x 218.160 um (41,302.9 um2), 55.9%, long side 1.15 times the short | 015 (own floorplan and target checks) |
| SLVT at most 25% of cells | 4.9% (3,640 of 74,377) | 015 (own target check) |
| 16 scan chains within 5% of each other | 973 and 974 flops, a pattern through every chain of the final netlist intact | 015 (own scan check) |
| M1-M7 for signals, M8-M9 for power | signals on M2-M7; supply straps on M9 only | 015 (sign-off routing) |
| static IR drop within 3% per rail, 6 mW a filter SRAM, 1.5 mW a merge SRAM | 33.2% on VDD, 34.0% on VSS. Open | 015, and 017 for VSS |
| slew, capacitance, fanout, a buffer at each port | 41 pins over the 320 ps slew limit at SS, 37 ports without a buffer. Open | 015 |
| routing, DRC, LVS | 0 router violations, 0 DRC markers beyond the stock blocks', LVS clean | 015 |
| power on the workload | 153.6 mW at TT, 133.8 mW of it in the SRAMs | 015, estimate (SRAM views) |
| routed netlist equal to the RTL | proved (sign-off equiv and rtl) | 015 |
| no control output unknown after reset | final netlist clean in the four-state simulation | 015 (own reset check) |
| coverage: 90% of lines and branches | 100% and 100%, one exclusion with its reason | 015, and CI |
| mutants: 26 of 30, and 14 of 20 in control logic | 26 of 30, 19 of 20 | 015, and CI |
| protocol model-checked before the RTL | both models pass, 14 of 14 mutations fail as expected | `make model` at 2dd14a7 |

## Status

The block is routed and streamed to a GDS, and a whole sign-off
run in both modes (`func` at 1.0 GHz, `shift` at 100 MHz) at SS, TT and FF has
been made from a clean checkout. It is not signed off: run 015 ended SIGNOFF FAIL
with ir, slack and electrical failing and 25 checks passed, and each of those
items now stands in `signoff/pending` with its figure and cause. Figures come
from commit f208ae5. The commits after it add the corrected feed points (run
017), the records, the pending list and the documents, and change no stage.

Closed:

* Every unit and macro is in at full size, and the RTL is frozen (doc/plan.rst,
  RTL freeze). A write that updated a cluster is answered only after the
  cluster has applied the update, and the six cases of a second plan review
  are covered by bench runs and model mutants (doc/design_review.rst, R14 to
  R19).
* The layout is routed, filled and streamed to GDS with the cells' layouts
  merged by `make signoff` from a clean checkout (run 015). Routing, DRC and LVS are
  clean, hold is met at every corner, the clock tree keeps the port registers
  within the 30 ps bar, and the routed netlist is proved equal to the RTL.
  The kit has no layout for either SRAM, so the GDS holds them as empty cells
  and sign-off takes them as black boxes by their LEF pins.
* The bench, coverage (100% of lines and branches) and mutants pass in CI.
  Every own check passes on the final layout of run 015 except the feed-point
  comparison, which caught stale feed points there, mended in commit ae037c0.
* The hand-off views (`make views`) were built in two minutes from a build of
  the layout of run 014: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist
  and SDC. They were not built from the layout of run 015.

Open:

* Setup at SS misses by 3.9 ps on the tracker's one-cycle decision from the
  report channels (run 015). Run 014, on the earlier clock tree and without
  port buffers, met it by 6.5 ps.
* 41 pins exceed the slew limit and 37 ports still reach logic beside their
  buffer (run 015). A second buffer pass after the repairs stopped detailed
  routing (run 016).
* Static IR drop is 33.2% on VDD and 34.0% on VSS against 3% (runs 015 and
  017). The grid has north-south M9 straps only,
  so a strap that no bump covers is fed through the cell rails. A horizontal
  M8 layer is needed, and run 008 could not connect it to the rails.
* The first global route overflows on 47 gcell edges, nearly all M2 one
  track short in the via stack columns over the merge macros
  (`runs/congestion.png`), and 27 remain after repair. Detailed routing closes
  them (run 015).
* Surviving mutants: two carries of the 32-bit status counters (beyond 2^29
  events), the reset value of the tracker's allocation number (used only as
  a difference), the piece counter's low bit at a count that a push never
  reaches, and in control logic the memory issue's `head_w_done` inside the
  inbound port's direct-write test, which the entry compare makes redundant.
  None is proved equivalent.
* The protocol models' filter is simpler than the specification's in three
  ways (model/README.rst), and the pipeline model reserves an entry per
  undecided allocate where the RTL counts N - 2, so that rule rests on the
  bench alone.

## Sign-off

The project's sign-off is the installed `signoff` command, configured in
`signoff/iocu.toml` with the locked limits in `signoff/iocu.limits.toml` and
the supply feed points in `signoff/iocu_power.toml`. Only SIGNOFF PASS is
signed off. `make signoff` rebuilds the design from the checkout to GDS, runs
the whole command and then the project's own checks, each of which covers a
target that the command does not measure:

| own check | what it holds | make target |
|---|---|---|
| scan shift | a pattern shifted through each of the 16 chains of the final netlist comes out intact | `check-scan-final` |
| reset | a four-state simulation of the final netlist: no control output unknown after reset | `check-reset-final` |
| floorplan | outline, utilization, keep-outs, pin sides and layers, macro places and orientation, chains, the change's room | `check-floorplan-final` |
| targets | SLVT share at most 25%, starting utilization 56%, near-square outline, 16 chains within 5% | `check-targets` |
| clock | port registers of every edge within 30 ps of the mean arrival, skew and insertion delay, from the clock tree stage | `check-clock` |
| feed points | the committed feed points are those of the built grid | `check-power-sources` |

Each own check has a pytest case that shows it failing on a bad input.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM models |
| `tb/` | the self-checking testbench |
| `model/` | the Murphi protocol models (`make model`) and the Python reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, fill, GDS, views and picture scripts |
| `tools/` | everything that names the in-house synthesis, layout, simulation and equivalence tools, and their versions |
| `scripts/` | the project's own checks and the feed-point and congestion map generators |
| `signoff/` | sign-off configuration, locked limits, feed points and the pending list |
| `runs/` | the run table, run records, the routed picture and the congestion map |
| `doc/` | the plan (specification), the interface specification, the design review and integration notes |
| `tests/` | Python tests of the reference model and of the project's own checks; inputs in `tests/cases/` |

## Building and testing

The project needs the installed `signoff` command, the four in-house tools
named in `tools/README.rst`, OpenROAD, KLayout, Verilator, rumur (for `make
model`), Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`. `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage checks, synthesis, floorplan, scan and global placement, equivalence of the placed netlist, early sign-off of the placed DEF, the floorplan, target, feed-point, scan and reset checks, and the Python tests |
| `make signoff` | the design from the checkout to GDS, the whole sign-off run into `build/signoff/iocu`, and the own checks into `build/signoff/own` (`SIGNOFF_RECORD=1` renews `runs/signoff.csv`) |
| `make` or `make views` | the hand-off views into `build/views/`: GDS, LEF abstract, Liberty and SPEF at SS, TT and FF (one session a corner), the netlist and the SDC of both modes |
| `make synth` | synthesis at SS into `build/synth/iocu.v` |
| `make floorplan`, `place`, `cts`, `route`, `final`, `gds` | the layout stages into `build/layout/`, each redone when the content of its inputs changes |
| `make congestion` | the congestion map of the routing stage's global route |
| `make equivalence`, `make equivalence-layout` | equivalence of the synthesized or placed netlist with the RTL |
| `make model` | the two Murphi models and their 14 mutations (outside CI, about 13 minutes) |
| `make -f tb/Makefile.inc bench-local` | the twelve bench runs in Verilator, outside the sign-off command |
