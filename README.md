# I/O coherency unit

The I/O coherency unit (`iocu`) orders every I/O write to shareable memory in a
quad-cluster SoC. It takes ACE5-Lite writes from the I/O fabric, looks
shareable ones up in a snoop filter of four banks of 256 sets by 16 ways,
writes every line to memory over a 256-bit AXI4 port and, where a cluster holds
the line, pushes the written bytes into that cluster over one of four
credit-based update ports. The clusters report allocations, evictions and
upgrades on four report channels, and a single tracker orders writes and
reports in arrival order. The block is implemented flat in ASAP7 at 1.0 GHz,
with 62,034 cells at synthesis and 17 SRAM macros (eight `fakeram7_256x256` for
the filter and nine `fakeregfile_64x64` for the merge buffer). It comes in two
revisions: the base revision, and the ECO revision with a wide-share fallback
that one configuration bit enables, laid out as an ECO on the base's database.

![routed layout](runs/route.png)

The picture and `runs/congestion.png` (the routing stage's first global route, 136 gcell edges over, 53 after
repair) are of the base layout of run 043 (RTL of a055000, flow of ebae9fb). `runs/eco.png` shows the
ECO revision's added and resized cells over the macros (run 043, ECO stage of 77bd723).

## Targets and results

The RTL was frozen at commit 7578759 (doc/plan.rst, RTL freeze) and has changed
only to mend faults since, each with its reason in the commit and the design
review. Commits 6aab12c and d6e08dc mended the ordering faults that random
traffic showed (design review R20, R21). The current RTL also mends faults
found against the interface specification: the configuration window applies
the WRAP rules (R24), a one-beat write enters the memory beat queue behind a
beat on the pins (R22), the filter banks take a launch in the cycle after a
report's write-back (R23), a bank waits after a read only when the read is
written back (R25), an undecided evict holds its line from allocation, so that
no write ordered after it passes its invalidate behind another report of the
line (R26, a055000), and a write behind an undecided allocate or upgrade of its
set waits for that claim's decision only while its own set is full, by a full
flag per set in filter control (R25, R27, a055000). In the ECO revision's
patch, a write waits for its lookup like an evict with the wide-share fallback
on (E11), and the tracker's assertions read WIDE_SHARE as the hold does (E12).
The base keeps the hold of a write's own invalidates and a held-at-0 register
for the fallback's wait (doc/plan.rst, Room for the ECO). Timing and power
figures that pass through the SRAMs rest on their typical-only views, with a
10% derate, and are estimates.

Base revision. The layout figures come from run 043: the RTL of a055000 with
the flow of ebae9fb, built to GDS from synthesis with `make
build/layout/final.def build/layout/final.gds` at eight threads, then `make
signoff-parts SIGNOFF_RECORD=1` with the pending list of bf17834 (the commits
after ebae9fb change documents, the pending list and the ECO stage).

| target (from the specification) | measured | run |
|---|---|---|
| 1.0 GHz at SS, 0.63 V, 100 C (setup, 5% OCV, 30 ps uncertainty) | +32.1 ps at SS in `func`, +142.9 ps at TT, +198.3 ps at FF; `shift` +5.72 ns at SS | 043 at ebae9fb, estimate (SRAM views) |
| hold at SS and FF, 8 ps uncertainty | +19.4 ps at SS, +13.5 ps at TT, +2.2 ps at FF, both modes | 043 at ebae9fb |
| port registers within 5% of the period (50 ps) of the mean clock arrival | 41.5 ps at SS, 33.9 ps at TT, 29.4 ps at FF; tree skew 79.1 ps at SS, clock slew 40.2 ps | 043 at ebae9fb (sign-off clocks, own clock check) |
| throughput: one 64-byte line every two cycles | 2.00 cycles a line on the workload with allocate and evict reports every 8 cycles: with report lines in sets of their own (2.08 before R23's mend), in the sets of held written lines (2.06 to 2.07 before R25's mend), with a full set in every bank (2.011 to 2.046 before R27's mend) and with upgrades of shared lines beside full sets (2.032 to 2.060 before it); the same at 24 tracker entries; 2.00 cycles a request for one-beat WriteUnique and WriteNoSnoop (3.00 before R22's mend) | 043 at ebae9fb (sign-off bench, `+test=workload` and `+test=bursts`); `bench-extra` and `bench-entries24` at a055000; before the mends, the runs named in the run records of runs 042 and 043 |
| last W beat to first update beat: at most 10 cycles | 8 cycles | 043 at ebae9fb (sign-off bench, `+test=latency`) |
| ordering: no write ordered after an evict reaches memory before the evict's `inv_done` | the `same_line` sweep of 351 evict, intervening report and write cases passes (22 of 351 failed before R26's mend) | 043 at ebae9fb (sign-off bench, `+test=same_line`); before the mend, the same test on the RTL of 7aef3e3 |
| tracker entries 12 to 24, size nearest 50,000 cells | 12 entries, 62,034 cells and 16,767 registers at synthesis; the 1,024 full flags of R27 added 894 um2 of cells | 043 at ebae9fb |
| near-square outline at 56% starting utilization | die 193.698 x 222.480 um (43,093.9 um2, the locked goal is at most 43,100), core 189.378 x 218.160 um, long side 1.15 times the short; the outline is the one sized at 56% for the frozen netlist, and the mended netlist starts at 62.0% in it (the flow's band is 56 +- 7 points, e13cd69) | 043 at ebae9fb (own floorplan and target checks) |
| SLVT at most 25% of cells | 4.3% (3,351 of 77,511 cells); 4.4% in the ECO revision | 043 at ebae9fb (own target checks); the ECO figure on the layout of 77bd723, own target check at 2c2b229 |
| 16 scan chains within 5% of each other | 1,047 and 1,048 flops (16,765), a pattern through every chain of the final netlist intact | 043 at ebae9fb (own scan check) |
| M1-M7 for signals, M8-M9 for power | signals on M2-M7; a mesh of M8 and M9 straps with a ring in the core margin | 043 at ebae9fb |
| static IR drop within 3% per rail | 13.70% on VDD, 11.48% on VSS, worst at merge data macros 5 and 4 (16.96% and 11.68% in run 042 before the ring, 13.78% and 11.62% in run 041). Open after three attempts at the mesh; the best grid tried read 8.4% (run 019) | 043 at ebae9fb, estimate (SRAM views) |
| slew, capacitance, fanout, a buffer at each port | met at every corner in both modes (worst slew 275.9 ps at SS); every port meets its buffer beside its pin | 043 at ebae9fb |
| routing, DRC, LVS | 0 router violations, 0 DRC markers beyond the stock blocks', LVS clean | 043 at ebae9fb |
| power on the workload | 157.7 mW at TT | 043 at ebae9fb, estimate (SRAM views) |
| routed netlist equal to the RTL | proved (sign-off equiv and rtl) | 043 at ebae9fb |
| no control output unknown after reset | final netlist clean in the four-state simulation | 043 at ebae9fb (own reset check) |
| coverage: 90% of lines and branches | 99.9% of lines, 99.7% of branches, one exclusion with its reason | 043 at ebae9fb |
| mutants: 26 of 30, and 14 of 20 in control logic | 26 of 30, 19 of 20 in control logic. Survivors 5, 25, 27 and 29 (all) and 100 (control): 25 and 27 caught by formal checks, 5, 29 and 100 proved unable to change an output (100 behind a memory that keeps AXI's write response rules) | 043 at ebae9fb; `make mutant-proofs` at 647f54c |
| protocol model-checked before the RTL | both models pass, and their ECO variants; 19 mutants fail as expected | `make -j4 model` at 9d2e722 |
| ordering under random traffic | all of seeds 1 to 300 pass, with assertions | `bench-seeds` at a055000 |

ECO revision (wide-share fallback). Its RTL, bench and documents are patches
in `eco/`, and its layout is a scripted ECO on the base's routed database. The
ECO figures come from run 043: `make eco THREADS=8 ECO_THREADS=8` at 77bd723
on the base's database above wrote the layout and then stopped on its own
count of filler taken out, which took in two fillers that the stage had
placed itself (2c2b229 mends the count, and the stage was not run again).
That layout, streamed to GDS, was judged by a whole run of the sign-off
command (`signoff run signoff/iocu_eco.toml --record` on a copy of the ECO
folder, with the checkout at 2c2b229) and the own checks.

| target | measured | run |
|---|---|---|
| with FILTER_CONTROL bit 1 clear, behaves as the base | the ten base runs of the ECO's sign-off list pass on the patched RTL with `+eco`, the `same_line` sweep and the workload's full-set phases included; random seeds 1 to 300 and the 24-entry workload pass | 043 at 2c2b229 (sign-off bench of the ECO configuration); seeds and 24 entries at a055000 |
| fallback: 3 or 4 holders invalidated, memory write after their inv_done, no deadlock | `+test=wide_share` and `+test=wide_share_races` pass; the latter holds both deadlock inputs of design review E11, which hang without the mend, and changes WIDE_SHARE under writes held behind report dones (E12, all of seeds 1 to 40 stop on the earlier assertions); wide_share_races over seeds 1 to 80 passes with assertions | 043 at 2c2b229 (sign-off bench); seeds at a055000 |
| mutants of the patched RTL | 26 of 30, 19 of 20 in control logic; the base's survivors, with the same answers from the formal checks on the patched RTL | 043 at 2c2b229; `make mutant-proofs-eco` at 647f54c |
| throughput and latency with the bit set | 5.01 cycles a line, 12 cycles to the first update beat: both miss (review findings E1, E2). Open | `workload_wide` with `+eco` on the patched RTL at 1581105 (`bench-local` in a copy of the patched sources); 12 cycles in the sign-off bench of run 043 at 2c2b229 (`wide_share`) |
| protocol model-checked | both ECO variants pass, 19 mutants fail as expected; they leave out the write's lookup wait | `make -j4 model` at 9d2e722 |
| about 60 gates and two flops | 62,022 cells at synthesis against the base's 62,051, by the synthesis log; the patch on the routed base is 183 cells with three new flops (WIDE_SHARE, bit 1 of the configuration data, and `write_wait` built anew with a reset) at 45 changed points, proved equal at all 22,245 compare points, none of them a merge buffer read enable (review E10) | 043 at 77bd723 |
| ECO on the routed database, at most 300 cells added or moved | 192 cells added by the stage's count (183 of the patch and 9 buffers), 193 by sign-off's, none moved; 38 patch inputs on wide base nets take a nearer buffered copy of their signal; the base's tied-low `write_wait` flop renamed `write_wait_unused`; on the extracted wires 90 cells swapped to a faster Vt (2 for slew), one inverter grown in place for slew and two nets routed again; macros, pins, clock tree and the M8 and M9 grid unchanged (sign-off frozen) | 043 at 77bd723 |
| setup and hold, both modes, SS, TT and FF | setup +22.2 ps at SS, +142.6 ps at TT, +197.0 ps at FF; hold +20.1 ps at SS, +13.2 ps at TT, +2.2 ps at FF, both modes; port skew 41.5 ps at SS | 043 at 2c2b229 on the layout of 77bd723, estimate (SRAM views) |
| slew, capacitance and fanout | met at every corner in both modes (worst slew 286.2 ps at SS); the layout of the stage of 3c84b48 had missed on three pins (375.8 ps at SS), which 77bd723 mends | 043 at 2c2b229 on the layout of 77bd723 |
| sign-off of the ECO revision on the base's database | SIGNOFF OPEN with 28 checks passed (frozen, goals with 193 cells added and 0 moved, equivalence of the routed netlist with the patched synthesis, rtl, slack, electrical, clocks, routing, DRC, LVS, gatesim, bench, coverage, mutants with 26 of 30, power 157.8 mW and the rest); ir open (13.71% on VDD, 11.49% on VSS), listed | 043 at 2c2b229 on the layout of 77bd723 |
| own checks on the ECO's final netlist | scan shift through 16 chains of 1,047 to 1,049 flops (16,768), four-state reset, targets (SLVT 4.4%): all pass | 043 at 2c2b229 (own checks on a copy of the ECO folder with the layout of 77bd723) |

## Status

Run 043 rebuilt the base from the RTL of a055000, which holds an undecided
evict's line from allocation (R26) and keeps a full flag per filter set
(R27), on a power grid with a ring in the core margin, and laid the ECO
revision out on its database. The base is SIGNOFF OPEN with 27 checks passed
and only ir open, listed; every own check passes on it. The ECO revision's layout of run 043, written by the stage of 77bd723, is
SIGNOFF OPEN with 28 checks passed and only ir open, listed; every own check passes on it. The stage stopped after
writing that layout, on its own count of filler taken out, which took in two
fillers that the stage had placed itself; 2c2b229 mends the count, and the
stage was not run again. Its routing rounds are bound by wall time, so on a
loaded machine `make eco` can route differently from the layout judged here
(trial 6 of run 043's record). The hand-off views of the ECO revision were
not built for run 043; those of the base were.

Steps of the ECO stage that run 043 did not need stay in it and act only
where they find something: the SLVT swap of a register that drives a net over
its limit (5cb627c, run 038's trial ECO), the SLVT swap of a register that
launches a path still missing setup (0cf98d0, one register in run 042), the
SLVT swap of every gate on such a path (5f162ab), the in-place growth of a
slew driver (ec80829, run 035), and the router's mending of markers left
after the routing rounds (3c84b48). In run 043 the stage swapped no register
and no gate of a missing path, and its routing rounds closed before the
mending was needed.

Neither revision reaches SIGNOFF PASS, so the release run of the sign-off
command (`--release`), which allows nothing open, was not made. Release 1.0
(e3b81ef) holds the layouts of runs 034 and 035, before these mends.

Closed:

* A write ordered after an evict that invalidates its line, with other
  reports of the line between them, sends no memory write before the
  evict's `inv_done` (`+test=same_line`, 351 cases; design review R26).
* Full-line writes with allocate and evict reports every 8 cycles reach one
  line every two cycles with report lines in sets of their own, in the sets
  of held written lines, beside a full set in every bank and with upgrades of
  shared lines as the reports, at 12 and 24 tracker entries and in both
  revisions (`+test=workload`, `bench-extra`, `bench-entries24`; R25, R27).
* The static IR drop is back under run 041's figures in both revisions
  (13.70% and 11.48% in the base, 13.71% and 11.49% in the ECO revision,
  against 13.78% and 11.62%, and 13.96% and 11.63%): the strips beside the
  macro rows, which hung from the centre band by one strap, are fed from both
  ends by a ring in the core margin (doc/plan.rst, Power grid and IR drop).
* The mutant bar is met in both revisions (26 of 30, 19 of 20 in control
  logic), and every survivor is answered by a formal check: 25 and 27 are
  caught, and 5, 29 and 100 are proved unable to change an output, for a
  memory that keeps AXI's write response rules (`make mutant-proofs` and
  `make mutant-proofs-eco`, 19 of 19 results as expected at 647f54c).
* The plan's throughput section counts a bank read every cycle, as the
  pipeline section and the RTL have it.
* The configuration window applies the WRAP length and alignment rules, and
  a WRAP write of awlen 0 to CONTROL is answered SLVERR (`+test=config`).
* One-beat writes reach one request every two cycles (`+test=bursts`).
* With WIDE_SHARE set, both deadlock inputs of design review E11 complete,
  and changing the bit in mid-traffic trips no assertion
  (`+test=wide_share_races +eco`).
* The project's own bench builds compile the RTL's assertions.

Open:

* The ECO layout judged in run 043 comes from a stage run that stopped on
  its own filler count after writing it (mended in 2c2b229, not run again),
  and the ECO's hand-off views were not built for it. The stage's routing
  rounds, bound by wall time, do not repeat exactly on a loaded machine.
* Static IR drop is 13.70% on VDD and 11.48% on VSS against 3% in the base
  and 13.71% and 11.49% in the ECO revision (run 043), after three attempts
  at the mesh (runs 008, 018, 019). The worst points are at the merge
  macros, whose one-cut stacks carry all the current of their one strap of
  each net; the analysis joins those straps to the mesh only where its node
  steps line up, so the figures hang on where the straps end.
* The mended netlist starts at 62.0% utilization in the outline sized at 56%
  for the frozen netlist: the 1,024 full flags of R27 added 894 um2 of
  cells, and the flow's band was widened to 7 points to admit them
  (e13cd69). The specification's 56% is not met by the mended netlist.
* With the fallback bit set the ECO revision misses the latency and
  throughput targets (design review E1, E2), so the bit must stay clear.
* The protocol models leave out three or four holders, clearing the enable
  in mid-traffic, parity errors, the fallback's lookup wait and the passage
  of the tracker's holds down a line's chain one entry a cycle
  (model/README.rst); those rest on the bench.
* The bench's `same_line` sweep has known weaknesses: its memory model
  commits a write at its last W beat, so a write that reaches memory early
  shows only through the sweep's own timing check and the scoreboard's
  check of the memory AW against `inv_done`; the scoreboard names an evict's
  invalidate a back-invalidation in its messages; and in cases with several
  reports between the evict and the write, the upgrades store no data of
  their own.
* The ECO bench's ordering check takes a write behind a held write of its
  line as held too, which is wider than the base bench's check, and the two
  faults of design review E12 show only through the tracker's assertions.
  `wide_share_races` reached the launch check's race window in 78 of 80
  seeds (8dd2901).
* Whether mutant 100 can change an output behind a memory that breaks AXI's
  write response rules is not known.
* The base keeps `write_wait` as a flop with its input tied low for the
  fallback, but the patched synthesis builds the register anew with a
  reset, so the patch still changes the lookup launch's gates and the ECO
  stage renames the base's flop, which the patch leaves behind, to
  `write_wait_unused`.

The test command (`make ci`) passed from a clean clone of 725394a with an
empty home folder in 13 minutes (sign-off's lock, design, bench, mutants and
coverage checks, the ECO revision's design and bench, the flow through
placement, early sign-off, every own check and 65 Python tests). The
commits after 725394a change only this README, the run record, the run
tables, the pictures, and the pending list's rows for misses that no
sign-off check judges (a sign-off run of lock and design on the new list
passed).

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
| `make -f tb/Makefile.inc bench-local`, `bench-seeds`, `bench-extra`, `bench-entries24` | the twelve bench runs, random traffic over 300 seeds, the runs kept outside the sign-off list (the workload on two more seeds), or the workload at 24 tracker entries, in Verilator outside the sign-off command with the RTL's assertions |
