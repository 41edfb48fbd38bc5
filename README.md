# I/O coherency unit

The I/O coherency unit (`iocu`) orders every I/O write to shareable memory in a
quad-cluster SoC. It takes ACE5-Lite writes from the I/O fabric, looks
shareable ones up in a snoop filter of four banks of 256 sets by 16 ways,
writes every line to memory over a 256-bit AXI4 port and, where a cluster holds
the line, pushes the written bytes into that cluster over one of four
credit-based update ports. The clusters report allocations, evictions and
upgrades on four report channels, and a single tracker orders writes and
reports in arrival order. The block is implemented flat in ASAP7 at 1.0 GHz,
with about 52,000 cells and 17 SRAM macros (eight `fakeram7_256x256` for the
filter and nine `fakeregfile_64x64` for the merge buffer).

![placed layout](runs/place.png)

## Targets and results

Each figure names the run that made it, all from commit eda1a45. Timing
figures rest on the macros' typical-only views, with a 10% derate, and are
estimates.

| target (from the specification) | measured | run |
|---|---|---|
| throughput: one 64-byte line every two cycles | 2.00 cycles per line | bench `+test=workload`, sign-off bench check at eda1a45 |
| last W beat to first update beat: at most 10 cycles | 8 cycles | bench `+test=latency`, same run |
| tracker entries 12 to 24, size nearest 50,000 cells | 12 entries, 52,872 cells at synthesis | `make synth` at eda1a45 (plan, Throughput and tracker size) |
| 1.0 GHz at SS: placed slack within 50 ps before the clock tree | WNS -1.8 ps, TNS -1.8 ps (ideal clocks, scan, clock gates, 5% OCV, 30 ps uncertainty) | run 011 (`runs/011_committed_rtl_placement.rst`), estimate: typical-only SRAM views |
| near-square outline at 56% starting utilization | die 191.700 x 222.480 um, core 187.380 x 218.160 um, 55.9% | run 011 |
| SLVT at most 25% of cells | 3.6% after placement repair | run 011 |
| 16 scan chains within 5% of each other | 16 chains of 956 to 957 flops (15,303 scan flops), shift simulation clean | run 011, `make check-scan` |
| no control output unknown after reset | 16 of 16 known, RTL and synthesized netlist | `make check-reset` at eda1a45 |
| netlist equal to the RTL | proved (placed netlist with scan held off) | `make eqcheck-layout`, run 011 |
| bench catches mutants: 85% of 30, 70% of 20 in control logic | 26 of 30, 19 of 20 | sign-off mutants check at eda1a45 |
| protocol model-checked before the RTL | both models pass, 11 of 11 mutations caught | `make model` (model/README.rst) |
| M1-M7 for signals, M8-M9 for power | signals M1-M7; straps on M9 only (M8 straps left rails unconnected) | runs 008 and 010 |
| hold at FF, IR drop within 3%, DRC, LVS, power | not measured yet | open |


## Status

The block is at the placed trial netlist. Figures come from commit eda1a45,
built from a clean clone by the test command.

Closed:

* Every unit and macro is in at full size: four filter banks of 256 sets by 16
  ways in eight `fakeram7_256x256`, a 64-line merge buffer in nine
  `fakeregfile_64x64`, four update ports, four report channels and a tracker of
  `TRACKER_ENTRIES` = 12 entries.
* Both Murphi models pass, and their counterexamples changed the design (an
  evict of a held line is answered with an invalidate, so a dirty write-back
  cannot land after a later I/O write).
* The twelve bench runs pass, the reference model agrees with the bench on the
  traced runs, and the mutation bars are met.
* Placed timing at SS is within 50 ps of the period, and the placed netlist is
  proved equal to the RTL.

Open:

* The global-route estimate after placement overflows by 7,617 tracks, most of
  it horizontal in the centre band and the bank channels (design review R9). It
  must be cleared before detailed routing.
* No clock tree, routing, GDS, hold repair, power, IR-drop, DRC or LVS yet, so
  the design is not signed off. No whole sign-off run has been made.
* The power grid has straps on M9 only. M8 straps, tried four ways, left rails
  without a via stack, and the reason is in run 008.
* Mutants that survive the bench: two carries of the 32-bit status counters
  (they show only after 2^17 and 2^29 events, beyond any short run), the reset
  value of the tracker's allocation number (used only as a difference, so no
  output changes), the piece counter's low bit at a count that a push never
  reaches, and in control logic the memory issue's `head_w_done` inside the
  inbound port's direct-write test (believed to have no visible effect). None is
  proved equivalent.
* Coverage is not measured yet. The hand-off views (GDS, LEF, Liberty, SPEF)
  are not built.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM models |
| `tb/` | the self-checking testbench |
| `model/` | the Murphi protocol models (`make model`) and the Python reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement and picture scripts |
| `tools/` | everything that names the in-house synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks (floorplan and scan targets) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the run table, run records and the layout picture |
| `doc/` | the plan (specification), the interface specification, the design review and integration notes |
| `tests/` | Python tests of the reference model and of the project's own checks |

## Building and testing

The project needs the installed `signoff` command (sign-off checks), the four
in-house tools named in `tools/README.rst`, OpenROAD, Verilator, Python 3 with
pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks, synthesis, floorplan, scan and global placement, equivalence of the placed netlist, early sign-off of the placed DEF, the floorplan check and the Python tests |
| `make synth` | synthesis at SS into `build/synth/iocu.v` |
| `make floorplan`, `make place` | the layout stages into `build/layout/` |
| `make check-floorplan` | the floorplan and scan target check on the placed DEF |
| `make eqcheck`, `make eqcheck-layout` | equivalence of the synthesized or placed netlist with the RTL |
| `make model` | the two Murphi models (outside CI, about 13 minutes) |
| `make -f tb/Makefile.inc bench-local` | the twelve bench runs in Verilator, outside the sign-off command |
