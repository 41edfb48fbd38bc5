# I/O coherency unit

The I/O coherency unit (`iocu`) orders every I/O write to shareable memory in a
quad-cluster SoC. It takes ACE5-Lite writes from the I/O fabric, looks
shareable ones up in a snoop filter of four banks of 256 sets by 16 ways,
writes every line to memory over a 256-bit AXI4 port and, where a cluster holds
the line, pushes the written bytes into that cluster over one of four
credit-based update ports. The clusters report allocations, evictions and
upgrades on four report channels, and a single tracker orders writes and
reports in arrival order. The block is implemented flat in ASAP7 at 1.0 GHz,
with 54,843 cells at synthesis and 17 SRAM macros (eight `fakeram7_256x256` for
the filter and nine `fakeregfile_64x64` for the merge buffer). It comes in two
revisions: the base revision, and the ECO revision with a wide-share fallback
that one configuration bit enables, laid out as an ECO on the base's database.

![routed layout](runs/route.png)

The picture and `runs/congestion.png` (the routing stage's first global route, 9 gcell edges over) are of the
base layout that runs 032 and 034 signed off. `runs/eco.png` shows the ECO revision's 71 added cells and its
one resized base cell over the macros (run 035).

## Targets and results

The RTL was frozen at commit 7578759 (doc/plan.rst, RTL freeze) and changed
twice since, both times in the tracker. Commit 6aab12c fixed the ordering
fault that random traffic showed, and commit d6e08dc fixed the deadlock of
three random seeds and kept the memory hold of a write's own invalidates in
the base netlist, so that the ECO stays local (doc/plan.rst, Known ordering
fault and Room for the ECO; design review R20, R21 and E4). Timing and power
figures that pass through the SRAMs rest on their typical-only views, with a
10% derate, and are estimates.

Base revision. The layout figures come from run 034, one `make signoff
SIGNOFF_RECORD=1` from a clean clone of 363c96b with an empty home folder,
which built the RTL of d6e08dc with the flow of a3f9bd3 to GDS and ran the
whole sign-off on it. Every sign-off figure equals that of run 032, the earlier sign-off of the
same layout built stage by stage in work trees.

| target (from the specification) | measured | run |
|---|---|---|
| 1.0 GHz at SS, 0.63 V, 100 C (setup, 5% OCV, 30 ps uncertainty) | +3.0 ps at SS in `func`, +107.1 ps at TT, +155.9 ps at FF; `shift` +419 ps at SS | 034 at 363c96b, estimate (SRAM views) |
| hold at SS and FF, 8 ps uncertainty | +28.6 ps at SS, +13.5 ps at TT, +2.8 ps at FF, both modes | 034 at 363c96b |
| port registers within 5% of the period (50 ps) of the mean clock arrival | 47.1 ps at SS, 36.8 ps at TT, 31.4 ps at FF (the tracker's compare registers behind their clock buffer); the registers beside the pins within 10.9 ps of the mean at the clock tree stage; tree skew 70.3 ps, mean insertion delay 332 ps at SS | 034 at 363c96b |
| throughput: one 64-byte line every two cycles | 2.00 cycles per line | sign-off bench at d6e08dc (`+test=workload`); 034 at 363c96b |
| last W beat to first update beat: at most 10 cycles | 8 cycles | sign-off bench at d6e08dc (`+test=latency`); 034 at 363c96b |
| tracker entries 12 to 24, size nearest 50,000 cells | 12 entries, 54,843 cells and 15,610 registers at synthesis (+4 ps by the layout estimate) | `make synth` at d6e08dc |
| near-square outline at 56% starting utilization | die 193.698 x 222.480 um (43,093.9 um2, the locked goal is at most 43,100), core 189.378 x 218.160 um, 55.9%, long side 1.15 times the short | 034 at 363c96b (own floorplan and target checks) |
| SLVT at most 25% of cells | 7.3% (5,229 of 71,434 cells) | 034 at 363c96b (own target check) |
| 16 scan chains within 5% of each other | 975 and 976 flops (15,608), threaded leaf by leaf after the clock tree, a pattern through every chain of the final netlist intact | 034 at 363c96b (own scan check) |
| M1-M7 for signals, M8-M9 for power | signals on M2-M7; a mesh of M8 and M9 straps | 034 at 363c96b (sign-off routing and grid) |
| static IR drop within 3% per rail, 6 mW a filter SRAM, 1.5 mW a merge SRAM | 13.75% on VDD, 11.59% on VSS (worst at the merge macros). Open after three attempts; the best grid tried read 8.4% (run 019, work tree after 418f2b8) | 034 at 363c96b, estimate (SRAM views) |
| slew, capacitance, fanout, a buffer at each port | met at every corner in both modes; every port meets its buffer beside its pin | 034 at 363c96b |
| routing, DRC, LVS | 0 router violations, 0 DRC markers beyond the stock blocks', LVS clean; 9 gcell edges over at the first global route, 12 after repair, which detailed routing closes | 034 at 363c96b; 030 (v1, route stage of 911e355) |
| power on the workload | 154.2 mW at TT, 133.8 mW of it in the SRAMs | 034 at 363c96b, estimate (SRAM views) |
| routed netlist equal to the RTL | proved (sign-off equiv and rtl) | 034 at 363c96b |
| no control output unknown after reset | final netlist clean in the four-state simulation | 034 at 363c96b (own reset check) |
| coverage: 90% of lines and branches | 99.9% of lines, 99.7% of branches, one exclusion with its reason | 034 at 363c96b |
| mutants: 26 of 30, and 14 of 20 in control logic | 26 of 30 and 19 of 20 (survivors 5, 26, 28, 30 and 100); 26 and 28 caught by formal checks, 5, 30 and 100 proved unable to change an output (100 behind a memory that keeps AXI's write response rules) | 034 at 363c96b; `make mutant-proofs` at 81cfde6 |
| protocol model-checked before the RTL | both models pass, and their ECO variants; 21 mutations fail as expected | `make model` at 8a58824 |
| ordering under random traffic | all of seeds 1 to 300 pass (seeds 78, 183 and 285 stopped on a deadlock before d6e08dc) | `bench-seeds` at d6e08dc |

ECO revision (wide-share fallback). Its RTL, bench and documents are patches
in `eco/`, and its layout is a scripted ECO on the base's routed database.

| target | measured | run |
|---|---|---|
| with FILTER_CONTROL bit 1 clear, behaves as the base | the ten base runs of the ECO's sign-off list pass on the patched RTL with `+eco` | sign-off bench of the ECO configuration at 423d52c and b8a38e1; 034 at 87aa402; 035 at ec80829 |
| fallback: 3 or 4 holders invalidated, memory write after their inv_done | `+test=wide_share` and `+test=wide_share_races` pass | sign-off bench of the ECO configuration at b8a38e1; 034 at 87aa402; 035 at ec80829 |
| mutants of the patched RTL | 26 of 30 (from 25: the bursts test now puts a memory error in the eighth tracker entry), 19 of 20 in control logic; survivors 5, 26, 28, 30 and 100, the base's own; the same formal checks on the patched RTL catch 26 and 28 and prove 5, 30 and 100 unable to change an output | sign-off mutants of the ECO configuration at b8a38e1; 034 at 87aa402; 035 at ec80829; `make mutant-proofs-eco` at 81cfde6 |
| throughput and latency with the bit set | 4.54 cycles a line, 12 cycles to the first update beat: both miss (review findings E1, E2). Open | `bench-eco` at d6e08dc (`workload_wide`, `wide_share`); 12 cycles again in 034 at 87aa402 and 035 at ec80829 |
| protocol model-checked | both ECO variants pass, 21 mutations fail as expected | `make model` at 8a58824 |
| about 60 gates and two flops | 54,816 cells at synthesis against the base's 54,843; the patch is 60 cells on the synthesized base and 61 on the routed one, with the two flops, proved equal at all 21,055 compare points, none of them a merge buffer read enable (review E10) | the patch finder at 423d52c; 031; 034 at 87aa402 and 035 at ec80829 (61 cells, all 21,055 points) |
| ECO on the routed database, at most 300 cells added or moved | 71 cells added (61 of the patch and 10 buffers), none moved; on the extracted wires 16 cells swapped to a faster Vt (13 for setup, 3 drivers for slew) and the driver of the one net still over its slew limit sized up in place from BUFx3 to BUFx6f, with its two nets rerouted; macros, pins, clock tree and the M8 and M9 grid unchanged (sign-off frozen) | 035 at ec80829 |
| setup and hold, both modes, SS, TT and FF | setup +4.4 ps at SS, +107.6 ps at TT, +156.6 ps at FF; hold +28.7 ps at SS, +13.5 ps at TT, +2.8 ps at FF | 035 at ec80829, estimate (SRAM views) |
| slew, capacitance and fanout | met at every corner in both modes (worst slew 298.3 ps at SS); run 034 had one pin at 325.3 ps on a base net that the ECO's router had moved | 035 at ec80829 |
| sign-off of the ECO revision on the base's rebuilt database | SIGNOFF OPEN with 27 checks passed (frozen, goals with 71 cells added and 0 moved, equivalence of the routed netlist with the patched synthesis, slack, electrical, clocks, routing, DRC, LVS, bench, coverage, mutants, power and the rest); only ir open, listed | 035 at ec80829 (lock passed on the same tree with `--only lock`) |
| own checks on the ECO's final netlist | scan shift through 16 chains of 975 to 977 flops (the two new flops in two chains), four-state reset, targets: all pass | 035 at ec80829 |

## Status

Release 1.0 is commit e3b81ef, with the figures of run 034: a clean clone of
363c96b that built the base to GDS and ran sign-off on it with `make
signoff`, and then, at 87aa402, built the ECO on the base's database and ran
sign-off on that. Since then the ECO stage sizes up the driver of a net that
stays over its slew limit (ec80829), and run 035 built the ECO revision with
it on run 034's base database. The ECO revision's figures and views now come
from run 035. The formal checks behind the surviving mutants now cover
mutant 100 and run on the ECO revision's patched RTL as well.

Neither revision reaches SIGNOFF PASS. Both are SIGNOFF OPEN with only ir
open (runs 034 and 035), and every own check passes on both. Since ir stays
open in `signoff/pending`, the release run of the sign-off command
(`--release`), which allows nothing open, was not made.

Closed:

* The base rebuilds from a clean clone with one `make signoff`, with every
  sign-off figure equal to run 032's, 27 checks passed and every own check
  passing (run 034). Its hand-off views were built from that
  database.
* The ECO revision has a layout on the base's rebuilt database. The stage
  places the patch's cells along their paths and repairs only the patch's
  nets on the global routes (run 033). Since the global routes read the
  base 85 ps late, it then extracts the routed wires and swaps Vt on the
  cells that still miss, which changes no wire: the first ECO layout missed
  setup by 68.3 ps into `head_op[0]` and slew on two pins, and the swaps
  brought setup to +6.4 ps (run 034). One slew pin stayed 5.3 ps over, a
  load of a base net that the ECO's router had moved from 114 to 221 um.
  Its driver is now sized up in place from BUFx3 to BUFx6f, into the decap
  beside it, and its nets are routed again, so the net is back to 112 um
  and no pin is over (run 035). The ECO revision's views were rebuilt from
  that database.
* Both ordering faults that random traffic showed are fixed in the tracker
  (6aab12c, d6e08dc), and all of seeds 1 to 300 pass.
* The grid is a mesh of M8 and M9 straps (doc/plan.rst, Power grid and IR
  drop). The drop fell from 33% (run 015) to 13.75% (run 032).
* Every surviving mutant is answered by a formal check (doc/plan.rst,
  Mutants that the bench does not catch): 26 and 28 are caught, and 5, 30
  and 100 are proved unable to change an output. The proof for mutant 100
  holds for a memory that keeps AXI's write response rules (a response only
  for an unanswered write, and not before the write's last beat), which the
  check assumes at the memory pins. `make mutant-proofs` and `make
  mutant-proofs-eco` run the same 19 checks on the base RTL and on the ECO
  revision's patched RTL, each with its expected result.

Open:

* Static IR drop is 13.75% on VDD and 11.59% on VSS against 3% in both
  revisions (runs 032, 034 and 035), after three attempts (runs 008, 018,
  019). The merge macros' one-cut stacks and the M8 straps that stop at the
  macro grids are the causes.
* With the fallback bit set the ECO revision misses the latency and
  throughput targets (design review E1, E2), so the bit must stay clear.
* The protocol models leave out three or four holders, clearing the enable
  in mid-traffic and parity errors (model/README.rst), and neither found the
  deadlock that d6e08dc fixed.
* Whether mutant 100 can change an output behind a memory that breaks AXI's
  write response rules is not known.

`make mutant-proofs` and `make mutant-proofs-eco` gave 19 of 19 results as
expected at 81cfde6, in 28 minutes each with the two side by side.

The test command (`make ci`) passed from a clean clone of 57dfa70 with an
empty home folder in 15 minutes (65 Python tests); the commits after it
change only this README, the run table's trial rows and the pending list's
wording, to which they add the row of mutant 100's memory condition.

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
| random seeds | random traffic over 300 seeds beyond the bench list's two | `make -f tb/Makefile.inc bench-seeds` |
| surviving mutants | formal checks behind the mutants that no bench run reaches, on the base RTL and on the ECO revision's patched RTL | `make mutant-proofs`, `make mutant-proofs-eco` |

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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, repair after routing, fill, ECO, GDS, views and picture scripts |
| `tools/` | everything that names the in-house synthesis, layout, simulation and equivalence tools, and their versions |
| `scripts/` | the project's own checks, the ECO patch finder, and the feed-point and congestion map generators |
| `signoff/` | sign-off configurations, locked limits, feed points and the pending list |
| `runs/` | the run table, run records, the routed picture and the congestion map |
| `doc/` | the plan (specification), the interface specification, the design review and integration notes |
| `tests/` | Python tests of the reference model, the ECO patch finder and the project's own checks; inputs in `tests/cases/` |

## Building and testing

The project needs the installed `signoff` command, the four in-house tools
named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Yosys with
SymbiYosys, Yices and Z3 (for `make mutant-proofs`), rumur (for `make model`), Python 3 with
pytest and python-sat (the ECO's patch finder), and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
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
| `make mutant-proofs`, `make mutant-proofs-eco` | the formal checks behind the surviving mutants, on the base RTL or on the ECO revision's patched RTL (outside CI, about 25 minutes each) |
| `make eco-picture` | the picture of the ECO's added and resized cells over the macros |
| `make -f tb/Makefile.inc bench-local`, `bench-seeds` | the twelve bench runs, or random traffic over 300 seeds, in Verilator outside the sign-off command |
