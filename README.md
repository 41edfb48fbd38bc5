# I/O coherency unit

The I/O coherency unit (`iocu`) orders every I/O write to shareable memory in a
quad-cluster SoC. It takes ACE5-Lite writes from the I/O fabric, looks
shareable ones up in a snoop filter of four banks of 256 sets by 16 ways,
writes every line to memory over a 256-bit AXI4 port and, where a cluster holds
the line, pushes the written bytes into that cluster over one of four
credit-based update ports. The clusters report allocations, evictions and
upgrades on four report channels, and a single tracker orders writes and
reports in arrival order. The block is implemented flat in ASAP7 at 1.0 GHz,
with 55,008 cells at synthesis and 17 SRAM macros (eight `fakeram7_256x256` for
the filter and nine `fakeregfile_64x64` for the merge buffer). It comes in two
revisions: the base revision, and the ECO revision with a wide-share fallback
that one configuration bit enables, laid out as an ECO on the base's database.

![routed layout](runs/route.png)

The picture and `runs/congestion.png` (the routing stage's first global route, 101 gcell edges over by one or
two M2 tracks) are of the base layout of run 042 (RTL of 83628c9, flow of a148ac8). `runs/eco.png` shows the
ECO revision's added cells over the macros (run 042, ECO stage of 0cf98d0).

## Targets and results

The RTL was frozen at commit 7578759 (doc/plan.rst, RTL freeze) and has changed
only to mend faults since, each with its reason in the commit and the design
review. Commits 6aab12c and d6e08dc mended the ordering faults that random
traffic showed (design review R20, R21). The current RTL also mends four faults
found against the interface specification: the configuration window applies
the WRAP rules (R24), a one-beat write enters the memory beat queue behind a
beat on the pins (R22), the filter banks take a launch in the cycle after a
report's write-back (R23), a write behind an undecided allocate of its set
waits only for that claim's decision and only while a victim is possible, and
a bank waits after a read only when the read is written back (R25). In the ECO
revision's patch, a write waits for its lookup like an evict with the
wide-share fallback on (E11), and the tracker's assertions read WIDE_SHARE as
the hold does (E12). The base keeps the hold of a write's own invalidates and
a held-at-0 register for the fallback's wait (doc/plan.rst, Room for the ECO).
Timing and power figures that pass through the SRAMs rest on their
typical-only views, with a 10% derate, and are estimates.

Base revision. The layout figures come from run 042: the RTL of 83628c9 with
the flow of a148ac8, built to GDS with `make final`, then `make signoff-parts
SIGNOFF_RECORD=1` at c2061c4 (the commits between change the ECO stage, the
formal checks' harnesses and documents).

| target (from the specification) | measured | run |
|---|---|---|
| 1.0 GHz at SS, 0.63 V, 100 C (setup, 5% OCV, 30 ps uncertainty) | +34.5 ps at SS in `func`, +148.4 ps at TT, +197.4 ps at FF; `shift` +5.67 ns at SS | 042 at c2061c4, estimate (SRAM views) |
| hold at SS and FF, 8 ps uncertainty | +22.0 ps at SS, +11.6 ps at TT, +1.7 ps at FF, both modes | 042 at c2061c4 |
| port registers within 5% of the period (50 ps) of the mean clock arrival | 47.4 ps at SS, 37.0 ps at TT, 30.7 ps at FF; tree skew 77.9 ps at SS, clock slew 39.0 ps | 042 at c2061c4 |
| throughput: one 64-byte line every two cycles | 2.00 cycles a line on the workload with allocate and evict reports every 8 cycles, both with report lines in sets of their own (2.08 before R23's mend) and in the sets of held written lines (2.06 to 2.07 before R25's mend, seeds 1 to 3); the same at 24 tracker entries; 2.00 cycles a request for one-beat WriteUnique and WriteNoSnoop (3.00 before R22's mend) | 042 at c2061c4 (sign-off bench, `+test=workload` and `+test=bursts`); `bench-extra` and `bench-entries24` at 83628c9; before the mends, the same runs at 551ab95 and 9bd9b20 on the RTL of 569d106, and on the RTL of e4ad60e (run 042's record) |
| last W beat to first update beat: at most 10 cycles | 8 cycles | 042 at c2061c4 (sign-off bench, `+test=latency`) |
| tracker entries 12 to 24, size nearest 50,000 cells | 12 entries, 55,008 cells and 15,761 registers at synthesis (+1 ps by the synthesis estimate, `make synth` at 83628c9) | 042 at c2061c4 |
| near-square outline at 56% starting utilization | die 193.698 x 222.480 um (43,093.9 um2, the locked goal is at most 43,100), core 189.378 x 218.160 um, 56.3%, long side 1.15 times the short; the core width is the one frozen with the RTL | 042 at c2061c4 (own floorplan and target checks) |
| SLVT at most 25% of cells | 3.9% (2,723 of 69,886 cells); 4.0% in the ECO revision (at afe740a) | 042 at c2061c4 (own target checks) |
| 16 scan chains within 5% of each other | 984 and 985 flops (15,759), a pattern through every chain of the final netlist intact | 042 at c2061c4 (own scan check) |
| M1-M7 for signals, M8-M9 for power | signals on M2-M7; a mesh of M8 and M9 straps | 042 at c2061c4 |
| static IR drop within 3% per rail | 16.96% on VDD, 11.68% on VSS (worst on VDD at a clock leaf buffer between two filter macros of the north row, 13.8% at the merge macros). Open after three attempts; the best grid tried read 8.4% (run 019) | 042 at c2061c4, estimate (SRAM views) |
| slew, capacitance, fanout, a buffer at each port | met at every corner in both modes (worst slew 273.6 ps at SS); every port meets its buffer beside its pin | 042 at c2061c4 |
| routing, DRC, LVS | 0 router violations, 0 DRC markers beyond the stock blocks', LVS clean; 101 gcell edges one or two M2 tracks over at the first global route and 125 after repair, all with free tracks in the M2 reserve, which detailed routing closes | 042 at c2061c4 |
| power on the workload | 156.8 mW at TT | 042 at c2061c4, estimate (SRAM views) |
| routed netlist equal to the RTL | proved (sign-off equiv and rtl) | 042 at c2061c4 |
| no control output unknown after reset | final netlist clean in the four-state simulation | 042 at c2061c4 (own reset check) |
| coverage: 90% of lines and branches | 99.9% of lines, 99.7% of branches, one exclusion with its reason | 042 at c2061c4 |
| mutants: 26 of 30, and 14 of 20 in control logic | 25 of 30: missed by one, listed; 19 of 20 in control logic. Survivors 5, 25, 27, 29, 31 and 100: 27 and 29 caught by formal checks, 5, 31 and 100 proved unable to change an output (100 behind a memory that keeps AXI's write response rules), 25 not answered (doc/plan.rst, Mutant 25) | 042 at c2061c4; `make mutant-proofs` at b76b149 |
| protocol model-checked before the RTL | both models pass, and their ECO variants; 19 mutants fail as expected | `make -j4 model` at 9d2e722 |
| ordering under random traffic | all of seeds 1 to 300 pass, with assertions | `bench-seeds` at 83628c9 |

ECO revision (wide-share fallback). Its RTL, bench and documents are patches
in `eco/`, and its layout is a scripted ECO on the base's routed database. The
ECO figures come from run 042: the ECO stage of 0cf98d0 on the base's
database above, then `make signoff-eco-parts SIGNOFF_RECORD=1` at afe740a.

| target | measured | run |
|---|---|---|
| with FILTER_CONTROL bit 1 clear, behaves as the base | the ten base runs of the ECO's sign-off list pass on the patched RTL with `+eco`; random seeds 1 to 300 and the 24-entry workload pass | 042 (sign-off bench of the ECO configuration at afe740a); seeds and 24 entries at 8dd2901 |
| fallback: 3 or 4 holders invalidated, memory write after their inv_done, no deadlock | `+test=wide_share` and `+test=wide_share_races` pass; the latter holds both deadlock inputs of design review E11, which hang without the mend, and changes WIDE_SHARE under writes held behind report dones (E12, all of seeds 1 to 40 stop on the earlier assertions); wide_share_races over seeds 1 to 80 passes with assertions | 042 (sign-off bench at afe740a); seeds at 8dd2901 |
| mutants of the patched RTL | 25 of 30: missed by one, listed; 19 of 20 in control logic; the base's survivors, with the same answers from the formal checks on the patched RTL | 042 at afe740a; `scripts/mutant_proofs.py --rtl-root build/eco/src` at afe740a |
| throughput and latency with the bit set | 5.01 cycles a line, 12 cycles to the first update beat: both miss (review findings E1, E2). Open | `bench-eco` at 8dd2901 (`workload_wide`, `wide_share`) |
| protocol model-checked | both ECO variants pass, 19 mutants fail as expected; they leave out the write's lookup wait | `make -j4 model` at 9d2e722 |
| about 60 gates and two flops | 54,905 cells at synthesis against the base's 55,025, by the synthesis log (`make eco-synth` and `make synth` at 83628c9); the patch on the routed base is 169 cells with three new flops (WIDE_SHARE, bit 1 of the configuration data, and `write_wait` built anew with a reset), proved equal at all 21,207 compare points, none of them a merge buffer read enable (review E10) | 042 at 0cf98d0 |
| ECO on the routed database, at most 300 cells added or moved | 183 cells added by the stage's count (169 of the patch and 14 buffers), 184 by sign-off's, none moved; the base's tied-low `write_wait` flop, which the patch leaves behind, renamed `write_wait_unused`; on the extracted wires 68 cells swapped to a faster Vt, one of them a register that launches a tracker compare path; macros, pins, clock tree and the M8 and M9 grid unchanged (sign-off frozen) | 042 at 0cf98d0 |
| setup and hold, both modes, SS, TT and FF | setup +11.6 ps at SS, +145.5 ps at TT, +193.7 ps at FF; hold +23.3 ps at SS, +11.6 ps at TT, +1.7 ps at FF | 042 at afe740a, estimate (SRAM views) |
| slew, capacitance and fanout | met at every corner in both modes (worst slew 298.4 ps at SS) | 042 at afe740a |
| sign-off of the ECO revision on the base's database | SIGNOFF OPEN with 27 checks passed (frozen, goals with 184 cells added by sign-off's count and 0 moved, equivalence of the routed netlist with the patched synthesis, rtl, slack, electrical, clocks, routing, DRC, LVS, bench, coverage, power and the rest); mutants (25 of 30) and ir (17.22% on VDD, 11.70% on VSS) open, listed | 042 at afe740a |
| own checks on the ECO's final netlist | scan shift through 16 chains of 984 to 986 flops (15,762), four-state reset, targets: all pass | 042 at afe740a |

## Status

Run 042 rebuilt the base from the RTL that mends the shared-set rate (R25),
and laid the ECO revision out on its database with the mended assertions
(E12). The base is SIGNOFF OPEN with 26 checks passed, and the ECO revision
on its database SIGNOFF OPEN with 27; both leave mutants and ir open. Every
own check passes on both.

Two steps of the ECO stage that run 042 did not need stay in it, and act only
where a net misses after the Vt swaps: the in-place sizing of a slew driver
(ec80829, used in run 035) sized nothing, and the SLVT swap of a register that
drives such a net (5cb627c, used in run 038's trial ECO) found none. The SLVT
swap of a register that launches a path still missing setup (0cf98d0) swapped
one register in run 042.

Neither revision reaches SIGNOFF PASS, so the release run of the sign-off
command (`--release`), which allows nothing open, was not made. Release 1.0
(e3b81ef) holds the layouts of runs 034 and 035, before these mends.

Closed:

* The configuration window applies the WRAP length and alignment rules, and
  a WRAP write of awlen 0 to CONTROL is answered SLVERR (`+test=config`).
* One-beat writes reach one request every two cycles (`+test=bursts`).
* Full-line writes with allocate and evict reports every 8 cycles reach one
  line every two cycles, also where the report lines share filter sets with
  held written lines, at 12 and 24 tracker entries and in both revisions
  (`+test=workload`, `bench-extra`, `bench-entries24`).
* With WIDE_SHARE set, both deadlock inputs of design review E11 complete,
  and changing the bit in mid-traffic trips no assertion
  (`+test=wide_share_races +eco`).
* The project's own bench builds compile the RTL's assertions.
* The grid is a mesh of M8 and M9 straps (doc/plan.rst, Power grid and IR
  drop). The drop fell from 33% (run 015) to 13.78% (run 041).
* Every surviving mutant but 25 is answered by a formal check (doc/plan.rst,
  Mutants that the bench does not catch): 27 and 29 are caught, and 5, 31
  and 100 are proved unable to change an output, for a memory that keeps
  AXI's write response rules. `make mutant-proofs` at b76b149 and the same
  checks on the ECO's patched RTL at afe740a gave 19 of 19 results as
  expected.

Open:

* Static IR drop is 16.96% on VDD and 11.68% on VSS against 3% in the base
  and 17.22% and 11.70% in the ECO revision (run 042), after three attempts
  (runs 008, 018, 019). The worst VDD drop moved in run 042 from the merge
  macros (13.8%) to a clock leaf buffer in the channel between the two middle
  filter macros of the north row, which has not been analysed. The merge
  macros' one-cut stacks and the M8 straps that stop at the macro grids are
  the known causes.
* The mutant bar is missed by one in both revisions (25 of 30 against 26).
  Mutant 25 lets a bank's full-set count step down from zero, which it never
  does while the filter holds what the unit wrote, so no bench run can catch
  it; the sign-off command's proof cuts the filter macros out, and no check
  of ours proves it (doc/plan.rst, Mutant 25).
* With the fallback bit set the ECO revision misses the latency and
  throughput targets (design review E1, E2), so the bit must stay clear.
* The protocol models leave out three or four holders, clearing the enable
  in mid-traffic, parity errors and the fallback's lookup wait
  (model/README.rst).
* The ECO bench's ordering check takes a write behind a held write of its
  line as held too, which is wider than the base bench's check, and the two
  faults of design review E12 show only through the tracker's assertions.
  `wide_share_races` reached the launch check's race window in 78 of 80
  seeds (8dd2901).
* Whether mutant 100 can change an output behind a memory that breaks AXI's
  write response rules is not known.
* The base keeps `write_wait` as a flop with its input tied low for the
  fallback, but the patched synthesis builds the register anew with a
  reset, so the patch still changes the lookup launch's gates (the ECO
  stage's Vt swaps close their timing) and the ECO stage renames the base's
  flop, which the patch leaves behind, to `write_wait_unused`.

The test command (`make ci`) passed from a clean clone of 1f5f5fc with an
empty home folder in 8 minutes (sign-off function checks with mutants open as
listed, the ECO revision's design and bench, the flow through placement, early
sign-off, every own check and 65 Python tests). The commits after 1f5f5fc
change only this README, the run record's and run table's commit names and
two rows of weaknesses in the pending list.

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
